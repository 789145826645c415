# Ladysmith-LIN

Ladysmith-LIN is the cross-band linearizer and calibration engine of one band
slice of a frequency-interleaved oscilloscope ASIC. It corrects the band's own
2.4 GS/s stream in real time, two 16-bit samples per 1.2 GHz cycle, by
subtracting square, cube and cross-band product terms, each filtered by two
taps. It measures those taps itself from a captured multi-tone burst with four
quadrature accumulators and a closed-form least-squares solver, and it keeps
128 kernels in SRAM, one per vertical range and temperature bin. The block is an
arrayable ASAP7 hard macro with an L-shaped outline, built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![layout](runs/ladysmith_lin_layout.png)

## Status

The block is **not signed off**. The figures below come from run r03 (flow
commit 47f029b, RTL of 27bf712), sign-off on its routed database
(`signoff run signoff/ladysmith_lin.toml -D work=build/r03 --record`):
SIGNOFF FAIL, with 26 checks passing, `slack` open (shift-mode hold) and `rtl`
failing. The RTL is not frozen yet, because the `rtl` comparison is not
understood. Open items stand in `signoff/pending`.

| Target | Limit | Measured (r03) | Source | State |
| --- | --- | --- | --- | --- |
| setup at SS, func | 0 ps | +39.3 ps | sign-off `slack` | met |
| hold at FF, func | 0 ps | +13.9 ps | sign-off `slack` | met |
| hold in shift (SS, TT, FF) | 0 ps | -1.7, -8.8, -14.1 ps on 2, 3, 68 endpoints | sign-off `slack` | open |
| slew, capacitance, fanout | Liberty and SDC | no pin over | sign-off `electrical` | met |
| clock insertion at SS | 350 ps | 274.2 ps | `make check-clock` | met |
| clock skew at SS | 80 ps | 39.4 ps | `make check-clock` | met |
| port registers from the mean arrival | 30 ps | 17.5 ps worst at SS | sign-off `clocks` | met |
| SLVT share | 35% of cells | 4.2% | `make check-vt` | met |
| static IR drop | 2% per rail | 0.92% VDD, 0.99% VSS (estimate: memory power from the stated figures) | sign-off `ir` | met |
| chain latency | 3 stages | 3 | bench `workload` | met |
| correction latency | 12 stages | 12 | bench `workload` | met |
| calibration time | 8,192 cycles | 7,380 (port bound; the core counts 7,321) | bench `workload` | met |
| correction throughput | 2 samples per cycle | 2.0 (25,034 in 12,517 cycles) | bench `workload` | met |
| Liberty views against flat timing | 5 ps | up to 37.3 ps (output ports) | `make check-views` | open |
| abutted pair, chain setup and hold at SS and FF | 0 ps | passes through the views | `make check-pair` | open (rests on the views) |
| DRC, LVS, routing | no marker | clean | sign-off `drc`, `lvs`, `routing` | met |
| bench, coverage, mutants, gate simulation | command's bars | pass; lines 98.1%, branches 96.8%; 29 of 30 mutants | sign-off | met |
| equivalence, crossings, structure | | pass | sign-off | met |
| RTL against the final netlist | | 4,088 registers differ in random runs | sign-off `rtl` | open |
| scan shift through every chain | | 8 chains, 7,210 flops, no mismatch | `make check-scan` | met |
| four-state reset | no unknown control output | none | `make check-four-state` | met |

The first synthesis gave 56,323 cells against the plan's 52,000 (run r01); the
die is 224.64 by 108.00 um with a notch of 51.84 by 36.72 um, at 53% utilization
of the L-shaped core. Power on the bench's workload is 57.1 mW at TT (sign-off
`power`). Paths through the memories are estimates, because the memories have
a typical timing view only.

Closed: the trial netlist at full size through placement, the first routed and
filled database with GDS, a whole sign-off run on it, the project's own checks.
Open: shift-mode hold, the `rtl` comparison, Liberty views that match flat
timing (and with them the abutted pair), RTL freeze, ECO flow.

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | function, arithmetic, pipeline, calibration, clocks and resets, floorplan |
| `doc/interface.rst` | ports, stream timing, APB register map, outcomes of requests that meet |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | mean clock arrival by corner, abutment, views |
| `runs/README.rst` | table of flow runs, with a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 (standard library only). All of
them come with the machine image; `.ci/run` stops with a plain message if one is
missing.

## Test command

    bash .ci/run

It runs `make ci`: the reference model's tests, `signoff run` with lock,
design, bench, coverage and mutants, the flow through placement, the floorplan
and scan check with its failure demonstration, `signoff run --early` on the
placed database, the four-state reset simulation, the SLVT share and the scan
shift simulation on the placed netlist. It took 13 minutes on this machine (8 cores) from a clean clone.

## Build

| Target | Result |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages in `build/ladysmith_lin`, each rerun when its inputs' content changes |
| `make image` | the layout picture above |
| `make checks`, `make checks-fault` | the project's own checks and their failure demonstrations |
| `make signoff-early` | constraints and taps on the placed database |
| `make views` | GDS, L-shaped LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF in `build/views` |
| `make signoff` | every stage from a clean checkout, the views, the full sign-off run and the own checks |

Stage databases are kept, so a change restarts from the stage it touches.
