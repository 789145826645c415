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

RTL frozen at commit 16a881a. Outline from 54% utilization: die bounding box
224.64 by 108.00 um, die area 24,261 um2, notch 51.84 by 36.72 um.

The block is **signed off**: `signoff run signoff/ladysmith_lin.toml -D
work=build/r04` gives SIGNOFF PASS (29 checks pass, none open) on run r04
(`make final WORK=build/r04`, flow and RTL of commit 4aa2553), with the sign-off
configuration of commit c1b8962. Slack passes in both modes at every corner
(func setup +46.2 ps at SS, func hold +14.6 ps at FF, shift hold +0.6 ps at FF).
`signoff/pending` is empty. The ECO stage (`make eco`) was proved on a copy of
r03 only, and r04 did not need it.

| Target | Limit | Measured (r04 at 4aa2553, sign-off configuration of c1b8962) | Source | State |
| --- | --- | --- | --- | --- |
| setup at SS, func | 0 ps | +46.2 ps | sign-off `slack` | met |
| hold, func (SS, TT, FF) | 0 ps | +37.5, +24.0, +14.6 ps | sign-off `slack` | met |
| hold, shift (SS, TT, FF) | 0 ps | +27.3, +12.1, +0.6 ps | sign-off `slack` | met |
| clock insertion and skew at SS | 350 ps, 80 ps | 281.2 ps, 61.6 ps | `make check-clock` | met |
| clock slew at TT | 60 ps | 58.1 ps | sign-off `clocks` | met |
| SLVT share | 35% | 4.47% | `make check-vt` | met |
| scan shift | | 8 chains, 7,423 flops, no mismatch | `make check-scan` | met |
| power at TT | | 58.0 mW | sign-off `power` | |
| RTL against the final netlist | | pass | sign-off `rtl` | met |
| static IR drop | 2% per rail | 0.92% VDD, 0.99% VSS (memory power from the stated figures) | sign-off `ir` | met |
| chain latency | 3 stages | 3 | bench `workload` | met |
| correction latency | 12 stages | 12 | bench `workload` | met |
| calibration time | 8,192 cycles | 7,380 | bench `workload` | met |
| correction throughput | 2 samples per cycle | 2.0 (25,034 in 12,517 cycles) | bench `workload` | met |
| DRC, LVS, routing | no marker | clean | sign-off `drc`, `lvs`, `routing` | met |
| bench, coverage, mutants, gate simulation | command's bars | pass; lines 98.1%, branches 96.8%; 29 of 30 mutants | sign-off | met |
| four-state reset | no unknown control output | none | `make check-four-state` (CI at d92160d) | met |
| Liberty views against flat timing | 5 ps | 0.0 ps on all 456 port checks at SS, TT and FF | `make check-views` on r04 | met |
| abutted pair, chain setup and hold | 0 ps | SS 487.6 / 220.7 ps, FF 637.5 / 112.1 ps | `make check-pair` on r04 | met |

Each corner has a late view (`ladysmith_lin_SS.lib`) and an early view
(`ladysmith_lin_SS_early.lib`), read with `read_liberty -max` and `-min`. Their
output arcs are set to flat arrivals at the interface loads, which are also the
loads the check uses, so the 0.0 ps follows largely from how the arcs are made.
At three times those loads `east_data`, `north_data` and `apb_*` stay within
5 ps, but `scan_out` is off by 32 to 47 ps, because the long port wire is not in
the driver's load slope. The views carry no on-chip-variation derate, so the
integrator applies it.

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
