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

The picture (`make image`, `flow/layout_image.py`) shows the release 1.4 hand-off, r09's database: the placed cells shaded by unit, the six SRAMs, the
notch left for the band's clock divider, and the pin groups on each edge. Data
enters on the south edge (`south_data`) and from the band below on the west
edge (`west_data`), is corrected in the east half, and leaves on the north edge
(`north_data`) and to the band above on the east edge (`east_data`).

## Status

RTL frozen at commit 16a881a; release 1.2 applies `eco/reset_handshake.patch` to it, release 1.3 `eco/calibration_reset.patch` after that, and release 1.4 `eco/response_hold.patch` after both. Outline from 54% utilization: die bounding box
224.64 by 108.00 um, die area 24,261 um2, notch 51.84 by 36.72 um.

The hand-off is release 1.4, the database of the third functional ECO made by
run r09 (a clean clone beside the development checkout, an empty build folder,
12 threads; `make release` at ebb9b30), which signs off with SIGNOFF PASS for
the base, release 1.2, release 1.3 and release 1.4; see Release 1.4 for its
figures and what was run. Its figures in this README come from r09 at ebb9b30
unless a row or paragraph names another run. Release 1.3 (r08), release 1.2
(r07) and release 1.1 (r06) follow with their own figures.

Release 1.1 signs off on run r06. `make release NUM_CORES=12` ran from an empty
build folder in a clean clone of commit bfd8121 (RTL of 16a881a), with nothing
set by hand, stopped or restarted: every flow stage, the ECO stage (every slack
over its margins, so the final database is handed off unrepaired), the views,
the sign-off run, the own checks with their failure demonstrations, and the
sign-off command again with `--release`. The sign-off run gave SIGNOFF PASS with
29 checks passed, the record check among them (every figure within 2% of the
committed record); not applicable: frozen, antenna, rebuilt, levels, faults.
The release run that followed (`--release`, nothing may be open) gave SIGNOFF
PASS with the same 29 checks. A recording run of its own on the same database
(the command of `make record`) then wrote r06's figures to `runs/signoff.csv`.
`signoff/pending` is gone: no row is open in either configuration. The run
record is `runs/r06_release.rst`. r07 rebuilt this database with the same
figures (Release 1.2).

| Target | Limit | Measured (r06, `make release` at bfd8121) | Source | State |
| --- | --- | --- | --- | --- |
| setup at SS, func | 0 ps | +45.7 ps (an estimate on paths through the SRAMs) | sign-off `slack`, equal to the ECO stage's timing | met |
| hold, func (SS, TT, FF) | 0 ps | +36.5, +23.2, +14.9 ps (estimates at SS and FF on paths through the SRAMs) | sign-off `slack`, equal to the ECO stage's timing | met |
| hold, shift (SS, TT, FF) | 0 ps, 5 ps aimed | +36.5, +23.2, +14.9 ps (estimates at SS and FF on paths through the SRAMs) | sign-off `slack`, equal to the ECO stage's timing | met |
| `scan_en` in shift, 4 ns budget | 0 ps | timed from the port; shift setup +1,682.3 ps at SS | sign-off `slack` | met |
| clock insertion and skew at SS | 350 ps, 80 ps | 282.3 ps, 47.9 ps | `make check-clock` | met |
| clock slew at TT | 60 ps (54 ps aimed) | 19.1 ps | sign-off `clocks` | met |
| port registers against the mean arrival | 30 ps | 21.8 ps | sign-off `clocks` (port skew) | met |
| SLVT share | 35% | 4.43% | `make check-vt` | met |
| scan shift | | 8 chains, 7,423 flops, no mismatch | `make check-scan` | met |
| die area | 24,261.2 um2 | 24,261.1 um2 | sign-off `goals` | met |
| power at TT | | 58.0 mW (workload run, memories at their stated figures) | sign-off `power` | |
| static IR drop | 2% per rail | 1.00% worst rail (7.0 mV) | sign-off `ir` | met |
| DRC, LVS, routing | no marker | clean, 0 router violations | sign-off `drc`, `lvs`, `routing` | met |
| bench, coverage, mutants, gate simulation | command's bars | pass; lines 98.1%, branches 96.8%; mutants 30 of 30 and 20 of 20 in control | sign-off | met |
| chain, correction latency; calibration time; throughput | 3; 12 stages; 8,192 cycles; 2 samples a cycle | 3; 12; 7,380; 2.0 | bench `workload` | met |
| four-state reset | no unknown control output | none (795 samples) | `make check-four-state` | met |
| Liberty views against flat timing | 5 ps | 0.7 ps worst over 4,316 port checks and 10 load and slew conditions a corner, SS, TT, FF; at 0cb5c1e on the same database, 0.7 ps over 5,228 checks and 12 conditions (load and slew together) | `make check-views` | met |
| abutted pair with 5% derate | 0 ps | SS 439.1 / 191.1 ps, FF 609.7 / 92.1 ps (setup / hold) | `make check-pair` | met |
| stand-alone constraints | equal slack | 0.000 ps on 449 (func) and 454 (shift) port checks a corner | `make check-sdc` | met |
| abutment geometry from the LEF | | outline, pair contact, notch, pin sides, 32 chain pin pairs, M9 straps | `make check-abutment` | met |

The timing views of both SRAMs are typical only (TT, 0.7 V, a constant 218 ps
access), and they are used at SS and FF with a 10% derate
(`constraints/ladysmith_lin.sdc`, SRAM derate, and `flow/config.mk`). The SS and
FF slack of the paths through the six SRAMs (into the capture read registers and
the kernel bank's shadow entry, and hold at the SRAM pins) is therefore an
estimate, in this table and in the release tables below.

The flow now keeps shift hold across detailed routing. On r05 the paths from
`clk` to `pclk` lost 17.7 ps of hold at FF between global and detailed routing
(+1.2 ps left), because the `pclk` delay chain is sized on a placement estimate
that puts the deep `clk` tree 46 ps later than routed and the chain-heavy `pclk`
tree only 13 ps later. The flow's shift repair holds those paths to 20 ps more
hold than the constraints ask; on r06 they lost 19.7 ps and kept +21.4 ps.

## Release 1.4

Release 1.4 is a third functional ECO, made on release 1.3's hand-off database,
and its hand-off is the ECO'd database and the views built from it. It fixes two
faults at the clock-domain boundary of `apb_control` (`doc/design_review.rst`,
H1, E3 and R5). Run r09 made it in one clean clone beside the development
checkout, from an empty build folder at 12 threads, in three steps at three
commits: the base's synthesis, floorplan and placement at 7bed736 (stopped in
the clock tree stage at 05:49 UTC on 2026-12-25 for a change of the ECO cone
script, an input of stages that had not run yet), every stage from the base's
clock tree, started again from its beginning, to release 1.4's hand-off at fcad276 (`make
func-eco3`, 05:50 to 08:35), and `make release` at ebb9b30 (from 08:46), after
release 1.4's figures were recorded; the stage stamps showed that the later
commits changed no input of a stage that had run. `make release` gave SIGNOFF
PASS for all four configurations (29, 31, 31 and 31 checks, the lock compared
in each), every own check and failure demonstration on release 1.4's database,
and SIGNOFF PASS again in the four `--release` runs (reports read verdict PASS,
release true, no check unrun), at 10:23 after 97 minutes. The record is `runs/r09_release.rst`; tag `v1.4` marks the
commit that carries it.

H1: a core reset whose `rst_n` fell in the first 21 ns after a command or
calibration acknowledge rose reset the responder, which then set
`response_error` while the APB side, which still saw the acknowledge high and
not yet the reset, could take the answer. The bit changed as it was sampled, so
with a path difference inside the crossing bound a window read could end
without PSLVERR and with stale WINDOW_DATA. `make check-response-hold` drops
`rst_n` 0 to 30 ns after the acknowledge rises in 50 ps steps, for a window
read, a capture read and the end of a calibration, and requires every response
bit that the APB side takes to equal its value when its acknowledge rose. On
release 1.3's RTL 368, 366 and 334 of 601 offsets take a changed bit; on
release 1.4's none do. The change (`eco/response_hold.patch`): a responder in
reset keeps an answer already given until its request falls, and still answers a
request without an answer with an error. `make func-eco3` copies the new cones
of the two responders' state and acknowledge registers into release 1.3's
database, with the stage of release 1.3.

E3 and R5: the APB reset hold ended on a stale answer when the core side's round
trip was longer than the `presetn` pulse, which needs `clk` far below its rated
833 ps. The specification (Resets) now requires `presetn` low for at least four
`pclk` cycles and at least four `clk` cycles plus three `pclk` cycles, at
power-up too, with no RTL change. `make check-four-state` runs at `clk` 833 ps,
11, 30, 50 and 100 ns with every pulse at its minimum and requires the 33
registers of the reset hand-over to be known after the resets, not only the
outputs; `make check-reset-pair` runs two pulses at the minimum in quick
succession (0 of 351 cases fail at `clk` 30, 50 and 100 ns). The same runs with
40 ns pulses fail (`make check-four-state-short`, `make check-reset-pair-fault`).

`signoff/ladysmith_lin_eco3.toml` signs release 1.4 off with the same limits, a
`[frozen]` table against release 1.3's database, goals derived in the
specification (Functional ECO) and a fault run that puts release 1.3's
responders back and sees `make check-response-hold` fail. The stage added 71
cells (61 next-state gates, 8 inverters, 2 load buffers), took out the 33 gates
of the old cones, routed 195 nets in one round (13.2 min) and took 32 minutes.

All four configurations, sign-off figures of r09 (each configuration's
`report.json`) unless the row names an own check; the base, release 1.2 and
release 1.3 columns equal r08's:

| Figure | Limit or goal | Base (release 1.1) | Release 1.2 | Release 1.3 | Release 1.4 | State |
| --- | --- | --- | --- | --- | --- | --- |
| setup at SS, func | 0 ps | +45.7 ps | +45.7 ps | +45.2 ps | +45.2 ps | met |
| hold, func and shift (SS, TT, FF) | 0 ps, 5 ps aimed | +36.5, +23.2, +14.9 ps | +36.4, +23.1, +14.9 ps | +36.6, +24.2, +14.9 ps | +36.7, +24.2, +14.9 ps | met |
| shift setup at SS | 0 ps | +1,682.3 ps | +1,682.5 ps | +1,682.5 ps | +1,682.5 ps | met |
| cells moved, added, removed | 0; at most 71 | | 0, 14, 16 | 0, 103, 83 | 0, 71, 33 | met |
| nets rerouted | at most 228 | | 99 | 539 | 225 | met |
| placed cells, cell area | | 67,054, 8,637.3 um2 | 67,052, 8,633.3 um2 | 67,072, 8,620.7 um2 | 67,110, 8,623.3 um2 | |
| clock skew, port skew, clock slew at TT | 30 ps port skew, 60 ps slew | 42.8, 21.8, 19.1 ps | 42.7, 21.9, 19.1 ps | 43.0, 22.3, 30.6 ps | 42.9, 22.2, 30.7 ps | met |
| power at TT, static IR drop | 2% per rail | 58.0 mW, 1.00% | 58.0 mW, 1.00% | 58.0 mW, 1.00% | 58.0 mW, 1.00% (6.98 mV) | met |
| DRC, LVS, routing | no marker | clean | clean | clean | clean | met |
| `rtl`, `equiv` | every register | | | 7,411, 7,367 proved | 7,411, 7,367 proved | met |
| lines, branches, mutants | command's bars | 98.1%, 96.8%, 30 of 30 | 98.4%, 97.0%, 29 of 30 | 98.4%, 97.0%, 29 of 30 | 98.4%, 97.0%, 29 of 30 | met |
| own checks (`make checks`, `make checks-fault`) | | | | | every check and failure demonstration passes; scan 8 chains, 7,361 flops; clock insertion and skew 282.8, 48.6 ps; SLVT 4.42%; views 0.7 ps; four-state, reset sweep, reset pair and response hold 0 failed | met |

The setup slack at SS and the slacks at SS and FF of the paths through the six
SRAMs are estimates, since the SRAMs have typical timing views only (see the
targets table above). The worst clock slew at TT (30.7 ps) is at the clock pin of
`u_calibration.kernel_write_tag[8]`, one of the 23 registers that release 1.3
put on one leaf of the register tree.

## Release 1.3

Release 1.3 is a second functional ECO, made on release 1.2's hand-off database,
and its hand-off is the ECO'd database and the views built from it. It fixes
review finding E2 and builds the phasor table with its twelve entries only. Run
r08 made it: `make release NUM_CORES=12` in a clean clone of commit 586256d,
laid beside the development checkout so that the lock check compares, with an
empty build folder (16:41 to 20:12 UTC on 2026-12-24), with nothing set by hand,
stopped or restarted. It rebuilt release 1.1's and release 1.2's databases (the
same bytes as r07's, the release 1.2 stage's edited and routed databases
included), ran the second ECO on release 1.2's hand-off, built the views from
release 1.3's database, and gave SIGNOFF PASS for all three configurations (29, 31 and 31 checks,
the lock compared in each), every own check and failure demonstration on
release 1.3's database, and SIGNOFF PASS again in the three release runs
(`--release`, nothing may be open; reports read verdict PASS, release true, no
check unrun). The record is
`runs/r08_release.rst`; tag `v1.3` marks the commit that carries it.

The fault (E2): a calibration whose kernel write falls within about four `clk`
cycles after an APB reset wrote entry 0 with tag 0, because CAL_TARGET and
CAL_TAG reset at once while the abort reached the engine later. The testbench
run `kernel_write_reset` now sweeps an APB reset from six `clk` cycles before
to six after the kernel write, at `clk` 833 ps and at 100 ns against `pclk` at
10 ns. On release 1.2's RTL it fails at offsets 0 to 3 (entry 0 overwritten, 16
errors); on release 1.3's RTL and in the gate simulation of its netlist it
passes, each entry either unchanged or holding the calibration's own result
under its own tag, as the specification (Resets during a calibration) states.
The sign-off's fault run puts release 1.2's `apb_control.sv` and
`calibration_engine.sv` back and sees the bench fail.

The change (`eco/calibration_reset.patch`, applied after the first patch): the
engine copies CAL_TARGET and CAL_TAG into 23 registers of its own when a
calibration starts, and the kernel write uses the copies. The phasor table is
read entry by entry, because a read through the four-bit index made synthesis
build sixteen entries, so the patched netlist has no register of entries 12 to
15, the 72 that release 1.2 kept are taken out, and the `rtl` check proves every
register. `make func-eco2` runs the stage of release 1.2 with the steps the
change needs (loads of CAL_TARGET and CAL_TAG moved to the new registers, cells
left without loads taken out, hold checked again on extracted values, buffers
for more than 16 loads on a new net or more than four new loads on an old one,
new registers on a leaf of their own clock), routes only the changed nets, and
counts a router check marker on the new wiring only when a window centred on it
finds it again, so that routing ends in one round. The specification
(Functional ECO) derives the goals.

Base, release 1.2 and release 1.3, sign-off figures of r08 (each configuration's
`report.json`) unless the row names an own check; the base and release 1.2
columns equal r07's:

| Figure | Limit or goal | Base (release 1.1) | Release 1.2 | Release 1.3 | State |
| --- | --- | --- | --- | --- | --- |
| setup at SS, func | 0 ps | +45.7 ps | +45.7 ps | +45.2 ps | met |
| hold, func and shift (SS, TT, FF) | 0 ps, 5 ps aimed | +36.5, +23.2, +14.9 ps | +36.4, +23.1, +14.9 ps | +36.6, +24.2, +14.9 ps | met |
| shift setup at SS | 0 ps | +1,682.3 ps | +1,682.5 ps | +1,682.5 ps | met |
| cells moved, added, removed | 0; at most 103 | | 0, 14, 16 | 0, 103, 83 | met |
| nets rerouted | at most 545 | | 99 | 539 | met |
| placed cells, cell area | | 67,054, 8,637.3 um2 | 67,052, 8,633.3 um2 | 67,072, 8,620.7 um2 | |
| clock skew, port skew, clock slew at TT | 30 ps port skew, 60 ps slew | 42.8, 21.8, 19.1 ps | 42.7, 21.9, 19.1 ps | 43.0, 22.3, 30.6 ps | met |
| clock insertion and skew at SS (`make check-clock`) | 350 ps, 80 ps | r06: 282.3, 47.9 ps | r07: 282.4, 48.0 ps | 282.8, 48.7 ps | met |
| power at TT | | 58.0 mW | 58.0 mW | 58.0 mW | |
| static IR drop | 2% per rail | 1.00% | 1.00% | 1.00% (6.98 mV) | met |
| DRC, LVS, routing | no marker | clean | clean | clean | met |
| scan shift (`make check-scan`) | | r06: 7,423 flops | r07: 7,410 flops | 8 chains, 7,361 flops, no mismatch | met |
| routing rounds, stage time at 12 threads | | 62 min synthesis to GDS | 2, 38 min | 1, 35 min (routing 14.7) | |

Clock slew at TT rose from 19.1 to 30.6 ps; in r09 the worst pin is the clock
pin of `u_calibration.kernel_write_tag[8]`, one of the 23 new registers on one
leaf of the register tree (`clknet_leaf_15_clk_regs`). The limit is 60 ps.
Release 1.3 has H1, and E3 and R5 under the former `presetn` minimum of four
`pclk` cycles; release 1.4 mends H1 and sets the new minimum (see Release 1.4).

## Release 1.2

Release 1.2 fixes the reset hand-over between the two clock domains as a
functional ECO on release 1.1's database, and its hand-off is the ECO'd
database and the views built from it. Run r07 made it: `make release
NUM_CORES=12` in a clean clone of commit f93eea8 with an empty build folder
(02:47 to about 05:15 UTC on 2026-12-24), with nothing set by hand, stopped or
restarted. It rebuilt release 1.1's database from the frozen RTL, flow and
constraints, ran the ECO stage on it, built the views from the ECO'd database,
and gave SIGNOFF PASS for the base (28 checks) and for the ECO (30 checks), every
own check and failure demonstration on the ECO'd database, and then SIGNOFF
PASS in the release runs (`--release`, nothing may be open) of both
configurations, whose reports read verdict PASS, release true, no check unrun.
Tag `v1.2` marks the commit that carries this README and the r07 record; its
flow, ECO stage, patch and constraints are those of f93eea8, and the commits
after it change documents, `runs/` (the record, the layout picture and
`runs/signoff.csv`) only. A recording run of its own on the same databases (`make record`) then wrote
r07's figures to `runs/signoff.csv` (base rows unchanged from r06). The record
is `runs/r07_release.rst`; the ECO's trials are in
`runs/eco_trials.rst`.

The fault: with `clk` slower than `pclk` (100 ns against 10 ns), a `presetn`
pulse of four `pclk` cycles, release 1.1's minimum, can fall between two `clk`
edges. The core side of the command handshake is then never reset, the APB
side raises the next request while the core side still runs the one the reset
cut, and a capture read hangs. The testbench run `reset_ratio` shows it on the
frozen RTL (three hung transfers, PSLVERR and a stale word on capture reads, a
tap load taking effect after the reset, cut window writes that land the data
written after the reset) and passes on the patched RTL and in the sign-off's
gate simulation of the ECO'd netlist (r07: `final/test=reset_ratio` passes from
four initial states); the sign-off's fault run puts the frozen
`apb_control.sv` back and sees the bench fail.

The change (`eco/reset_handshake.patch`) holds an APB reset toward the core side
until the core side's copy of it comes back synchronized, and the APB side takes
up no transfer until then. `rst_n` must now be held for four `pclk` cycles and two
`clk` cycles. The specification (Resets, Functional ECO) and the interface
describe it, and `doc/design_review.rst` lists the review of the change. `make
func-eco` applies it to the hand-off database: the patched RTL is synthesized
with the base settings, the changed registers' cones are copied from that
netlist, the new cells go into filler sites with no base cell moved, the three
new flops join one scan chain, the new `clk` to `pclk` path gets hold buffers up
to the flow's crossing margin, the 16 registers of the unused phasor entries
that the patched synthesis drops are taken out (their scan loads to their scan
inputs, their read multiplexer inputs tied low by one tie cell), and only the
nets whose pins changed or that cross a new cell's sites are routed again,
every other wire held as it was. `signoff/ladysmith_lin_eco.toml` signs off
the result with a `[frozen]` table against the base database, the patched RTL's
netlist, the patched testbench and the ECO's own goals.

Release 1.2 against its base, both columns from r07 (`make release NUM_CORES=12` at f93eea8; sign-off figures unless the row names an own check), except the cells marked r06, which come from r06 at bfd8121:

| Figure | Limit or goal | Base (release 1.1 database) | ECO (release 1.2 hand-off) | State |
| --- | --- | --- | --- | --- |
| setup at SS, func | 0 ps | +45.7 ps | +45.7 ps | met |
| hold, func and shift (SS, TT, FF) | 0 ps, 5 ps aimed | +36.5, +23.2, +14.9 ps | +36.4, +23.1, +14.9 ps | met |
| shift setup at SS, `scan_en` timed | 0 ps | +1,682.3 ps | +1,682.5 ps | met |
| cells moved, added | 0, at most 14 | | 0, 14 (16 removed) | met |
| nets rerouted | at most 120 | | 99 (the stage's count: 85 routed, 16 removed) | met |
| placed cells, cell area | | 67,054, 8,637.3 um2 | 67,052, 8,633.3 um2 | |
| clock insertion and skew at SS (`make check-clock`) | 350 ps, 80 ps | r06: 282.3, 47.9 ps | 282.4, 48.0 ps | met |
| clock skew, port skew (sign-off) | 30 ps port skew | 42.8, 21.8 ps | 42.7, 21.9 ps | met |
| power at TT | | 58.0 mW | 58.0 mW | |
| static IR drop | 2% per rail | 1.00% (6.98 mV) | 1.00% (6.98 mV) | met |
| DRC, LVS, routing | no marker | clean | clean | met |
| scan shift (`make check-scan`) | | r06: 8 chains, 7,423 flops | 8 chains, 7,410 flops, no mismatch | met |
| SLVT share | 35% | r06: 4.43% | 4.43% | met |
| Liberty views against flat timing | 5 ps | | 0.7 ps over 5,228 checks and 12 conditions a corner | met |
| abutted pair (setup / hold) | 0 ps | | SS 439.1 / 191.1, FF 609.7 / 92.1 ps | met |
| run time | | 52 min synthesis to final report | 37 min ECO stage (routing 26 min in two rounds) | |

The lock check was not applicable in r07 ("there is no ../shared/lock"), since
the clean clone lay where no lock folder stands beside it; `signoff lock` in the
development checkout at f93eea8 passed. The own checks ran on the ECO'd
database only; for the base, r06's figures stand.

## Open items and weaknesses

- The M8 straps, now in the LEF as supply ports, line up across the east edge
  but stop 8.10 um apart between abutted instances (each ends at its net's last
  M7 strap), so M8 is joined across the boundary only through M9. The abutment
  check reports the gap and passes on the line-up of heights.
- The views hold from half to six times the interface load and for input slews
  up to 40 ps; beyond that range the tables are extrapolated, which is not
  checked. The pair check adds the worst bit's capture term to every bit, which
  is pessimistic.
- The ECO stage parks each repaired endpoint at its margin on estimated wiring,
  so a routed result can come out under it; it then hands the database off and
  says so in `handoff/timing.txt`, and sign-off judges it. Its one routed test
(31 hold buffers on r05's database, see `runs/r06_release.rst`) kept +5.4 ps
against the 5 ps margin after a 56-minute reroute at 8 threads; sign-off was
not run on that database.
- The crossing margin of the flow's shift repair (20 ps) comes from two runs
  (r05 lost 17.7 ps, r06 19.7 ps); a later change of the trees can move that
  loss, and the ECO stage is what catches it.
- The flow repairs at the slow and fast corners only; TT is timed by sign-off.
- `scan_en` reaches the scan enables through a serial chain of about 17 BUFx5
  placement buffers. It meets the 4 ns budget with wide margin but is long.
- Release 1.1's reset hand-over misses a reset shorter than a `clk` cycle at
  clock ratios below one; release 1.2 fixes it (see Release 1.2).
- The cause of the `rtl` check's random-run differences on an earlier form of
  the ECO, which fed the removed phasor bits' read multiplexer from a kept
  register of the same entry (53 differences in cycle 0 in accumulator 2, a
  block the ECO does not touch), was not found; the tie cell of release 1.2
  passes the check (`runs/eco_trials.rst`).
- Release 1.2's router check finds one marker group on one new net (`net3893`,
  M3 end-of-line keep-out and spacing on the net alone) after the first round
  in every run, which the router itself does not report, and a second round
  clears it (r07: 13.5 and 12.5 minutes at 12 threads). The cause is the
  check's tiling: a net that crosses a tile's edge beside a via stack is read
  there with part of its shapes. Release 1.3's stage confirms each marker on
  the new wiring in a window centred on it and routes in one round; release
  1.2's stage is left as it was.
- E2 (a kernel write within about four `clk` cycles after an APB reset wrote
  entry 0 with tag 0) is fixed in release 1.3; releases 1.0 to 1.2 have it.
- E3 and R5 are closed by the `presetn` minimum of release 1.4, not in the RTL.
  A shorter pulse, which only `clk` far below its rating makes possible, can
  still end the hold on a stale answer: `make check-four-state-short` and `make
  check-reset-pair-fault` show it with 40 ns pulses. At `clk` 100 ns the limit
  (430 ns) is 20 ns above the shortest pulse that passed in simulation (410 ns),
  the committed four-state runs drop both resets together at one clock phase,
  and the four-state check runs on RTL, where Icarus takes an unknown condition
  as false; the gate-level four-state run was not repeated.
- H1 (a core reset just after an acknowledge changed the response under it) is
  fixed in release 1.4; releases 1.0 to 1.3 have it. `make check-response-hold`
  runs at the nominal clocks with zero delays and one clock phase a case, so it
  checks the rule (no bit taken changed since its acknowledge rose), not a
  metastable flop itself. Its calibration case ends with a short burst, so the
  DONE path with a written entry is not swept, and no APB reset is swept there.
- An APB reset clears CAL_TARGET, CAL_TAG and the phasor table at the edge that
  drops the calibration request, and the core side ends the calibration on the
  reset's first `clk` cycle. Target and tag are copied at the start (release
  1.3), but the solver reads the phasor table until the abort arrives, so a
  solve ending in those few cycles could use cleared entries. This follows from
  the RTL by reasoning and was not simulated.
- One mutant survives the bench in the `mutants` runs of releases 1.2 to 1.4 (a stuck-at-0
  on `command_kind[0]` in the compare that decodes a window write). The kernel
  bank samples that decode only with a window request, which only the window
  read (kind 1) and window write (kind 2) raise, and for those two kinds the
  mutated compare gives the same result, so the mutant is equivalent by
  reasoning (not proved). The sign-off's `mutants` bar passes with it.
- `flow/func_eco3.mk` repeats the rules of `flow/func_eco2.mk` (and that file
  those of `flow/func_eco.mk`) with other names and patches; a shared make
  template was not written, so that the stamps of the signed-off stages stay
  as they were.
- The interface's first-read bound after `presetn` (four `clk` and nine `pclk`
  cycles) is derived from the register path with one cycle of margin a domain
  and was measured at seven clock ratios, not proved.
- The testbench ends with exit code 0 after BENCH FAIL; the sign-off and the
  project's checks read the verdict line, not the exit code.
- The locked size limit (`cells = 104000`) is twice the statement of work's
  about 52,000 cells; the size check passes under it.

## Hand-off views

`make views` builds every view into `build/views` from the hand-off database,
release 1.4's (`make func-eco3`); release 1.3's views came from r08's database,
release 1.2's from r07's and release 1.1's from r06's. `make signoff` builds them
as part of the release run. In r08 they were built from release 1.3's database,
with the M8 supply straps in the LEF as pins beside the M9 ones, and the view,
pair, stand-alone constraint and abutment checks passed on them (see Release 1.3
and `runs/r08_release.rst`).

| View | File in `build/views` | Built by |
| --- | --- | --- |
| layout | `ladysmith_lin.gds` | `make views` (copy of the hand-off GDS) |
| abstract, L-shaped | `ladysmith_lin.lef` | `make views` (`scripts/write_lef.tcl`) |
| netlist | `ladysmith_lin.v` | `make views` |
| parasitics | `ladysmith_lin.spef` | `make views` |
| constraints, stand-alone, a mode and corner | `ladysmith_lin_func_SS.sdc` ... `ladysmith_lin_shift_FF.sdc` | `make view-sdc` |
| Liberty, late and early, SS, TT, FF | `ladysmith_lin_SS.lib`, `ladysmith_lin_SS_early.lib` ... | `make check-views-write` |

`doc/integration.rst` gives the port table, the abutment rule, the clock
arrival at each corner, how the views are read and derated, and the pair-check
margins.

## Release 1.1

Release 1.1 is the r06 database and the views built from it: the commit that
carries this README and the r06 record, tagged `v1.1`. Its flow and
constraints are those of bfd8121; the later commits change the own checks'
failure demonstrations (which now pass only on their check's own verdict), add
two load-and-slew conditions to the view check, and change documents, the
layout picture and the port table. At that commit `make release` rebuilds every
stage from an empty build folder, hands off the database, builds the views in
`build/views`, runs sign-off, the own checks and their failure demonstrations,
and then the sign-off command with `--release`. Release 1.0 (tag `v1.0`) was
r05.

## What was run and what was not

Run on r06 at bfd8121, in one `make release`: every flow stage, the ECO stage's
timing (no repair needed), `make views`, the sign-off run (record compared, not
written), every own check with its failure demonstration, and `signoff run
--release`. Afterwards, on the same hand-off database at the later commit named
in the record: the own checks and failure demonstrations again with the
verdict-reading wrapper, the view check with 12 conditions, the layout picture
and the port table. CI (`bash .ci/run`) passed from a clean clone at 0cb5c1e with
an empty HOME and nothing but PATH in its environment, in 36 minutes at 4
threads on the machine shared with the runs above, and again the same way at
05610ee (the fault targets' last change) in 29 minutes at 8 threads. With the
ECO's make targets in place it passed again the same way at 360205a, in 27 minutes
at 8 threads, its four-state check now on the patched RTL.

Run for release 1.2: r07, one `make release NUM_CORES=12` in a clean clone of
f93eea8 (both sign-offs, the views, every own check and failure demonstration
on the ECO'd database, and `signoff run --release` on both configurations; see
Release 1.2 and `runs/r07_release.rst`). Before it: the ECO stage's repair and
reroute on r05's database, to its timing report (not signed off); the
functional ECO's trials and the development run of the whole chain at 98cfa44
on r06's database; a first r07 attempt at 56fc771, stopped by the ECO stage's
placement (`runs/eco_trials.rst`); the ECO stage's edit at f93eea8 on that
attempt's base database and `signoff run --only rtl,crossings,equiv` on the
edited database (all three passed). CI (`bash .ci/run`) passed from a clean
clone of 56fc771 with an empty HOME and only PATH, in 17 minutes at 3 threads
beside the first r07 attempt, and again the same way from a clean clone of
1fbec3c (tag v1.2) in 16 minutes at 8 threads; f93eea8 changes only the ECO
stage, which CI's targets do not read, and the commit after 1fbec3c changes
this README only. Not run: the own checks on the base database in r07 (r06's
figures stand for it), and the view and pair checks beyond six times the
interface load or 40 ps of input slew.

Run for release 1.3: r08, one `make release NUM_CORES=12` in a clean clone of
586256d beside the development checkout (the three sign-offs, the views, every
own check and failure demonstration on release 1.3's database, and `signoff run
--release` on all three configurations; see Release 1.3 and
`runs/r08_release.rst`). Before it, in the development checkout on r07's
databases: the release 1.2 stage's edit rebuilt with the final `func_eco.tcl`
(the same bytes as r07's), three development runs of the release 1.3 stage (the
first failed `equiv`, `rtl`, gate simulation and `electrical` because the new
registers took a gated clock's leaf and the new loads were not buffered, the
second failed `electrical` on one scan enable net, the third gave SIGNOFF PASS
and its figures went into `runs/signoff.csv`), every own check and failure
demonstration on the third, and the listed misses `make check-four-state-slow`
and `make check-reset-pair`, which fail. The layout picture was drawn from
r08's release 1.3 GDS with the command of `make image`, whose rule was moved
below the makefile includes after r08 because it read the hand-off folder's
name before it was set. Not run: the own checks on the base and release 1.2
databases in r08 (r06's and r07's figures stand for them), and the views beyond
six times the interface load or 40 ps of input slew.

After r08: CI (`bash .ci/run`) passed from a clean clone of 6d4cdb8 with an empty
HOME and only PATH, in 19 minutes at 8 threads. At 8c91ddf the ECO script's two
copies of the group buffering became one procedure; the edited databases of
releases 1.2 and 1.3 rebuilt with it are the same bytes as r08's, and the later
stages were not run again. The two listed misses (E3 and R5) then stood in
`tb/pending` as rows of the project's own (removed once release 1.4's `presetn`
minimum closed both); `signoff run
signoff/ladysmith_lin_eco2.toml --release` with that file in place, on the
development build's release 1.3 database (the same bytes as r08's through
routing), still gave SIGNOFF PASS (30 checks; the lock not applicable there, as
that clone lay away from the lock folder).

Run for release 1.4: r09 (see Release 1.4 and `runs/r09_release.rst`): every
stage from synthesis to release 1.4's hand-off, the record of release 1.4's
figures, the views, the four sign-offs, every own check and failure
demonstration on release 1.4's database, and `signoff run --release` on all four
configurations. Before it, in the development checkout: the patched copies'
synthesis (the first form of the change mapped the responders' registers to
another flop type, and the cone script refused a gate read through an
inverter), the cones of releases 1.2 and 1.3 made again with the changed cone
script (the same files), the bench, coverage and mutants of release 1.4's RTL
(`signoff run --only lock,design,bench,coverage,mutants`, 6 minutes at 2
threads), the sign-off fault run on its own, and the new own checks on RTL.
`make shift-crossing` ran on r09's base database (FF: +21.4 and +33.5 ps, the
base flow's own figures of r06) and on release 1.4's. CI (`bash .ci/run`)
passed from a clean clone of 5f35f2a with an empty HOME and only PATH, in 25
minutes at 3 threads beside r09. Not run: the own checks on the base, release
1.2 and release 1.3 databases in r09 (r06's, r07's and r08's figures stand for
them), the gate-level four-state simulation, and the views beyond six times the
interface load or 40 ps of input slew. The r08 databases were gone, so r09's
base, release 1.2 and release 1.3 were compared with r08 by their figures only.

## Documents

| Document | Content |
| --- | --- |
| `doc/specification.rst` | function, arithmetic, pipeline, calibration, clocks and resets, floorplan |
| `doc/interface.rst` | ports, stream timing, APB register map, outcomes of requests that meet |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | outline, abutment, port table, power pins, clock arrival, views, derate, constraints |
| `runs/README.rst` | table of flow runs, with a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU patch and Python 3 (standard library only). All of
them come with the machine image; `.ci/run` stops with a plain message if one is
missing.

## Test command

    bash .ci/run

It runs `make ci`: the reference model's tests; `signoff run` with lock,
design, bench, coverage and mutants on the hand-off's RTL, release 1.4's (the
frozen RTL and testbench with the three patches of `eco/`, which make applies
to a copy in `build/ladysmith_lin_eco3/src` without any layout); the flow
through placement; the floorplan and scan check with its failure
demonstration; `signoff run --early` on the placed database; the four-state
reset simulation and the response hold check with their failure
demonstrations; and the SLVT share and the scan shift simulation on the placed
netlist. The bench, coverage and mutants of release 1.4's RTL took 6 minutes at
2 threads in the development checkout. The whole of `bash .ci/run` took 16
minutes at 12 threads from a clean clone of 26a90bf with an empty HOME and only
PATH, and 25 minutes at 3 threads from one of 5f35f2a, beside a layout run.

## Build

| Target | Result |
| --- | --- |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages in `build/ladysmith_lin`, each rerun when its inputs' content changes |
| `make eco` | the ECO stage: times the final database in both modes at SS, TT and FF, repairs it under its margins, links the hand-off database in `build/ladysmith_lin/handoff` |
| `make func-eco`, `make func-eco2`, `make func-eco3` | the functional ECOs of release 1.2 (on the base hand-off), release 1.3 (on release 1.2's) and release 1.4 (on release 1.3's), each linking its database in its `handoff` folder |
| `make shift-crossing` | worst shift-mode hold between `clk` and `pclk` at SS, TT and FF on the hand-off database |
| `make image` | the layout picture above |
| `make port-table PORT_TABLE_RUN=...` | the port table of the integration notes |
| `make checks`, `make checks-fault` | the project's own checks and their failure demonstrations |
| `make signoff-early` | constraints and taps on the placed database |
| `make views` | GDS, L-shaped LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF in `build/views` |
| `make signoff` | every stage from a clean checkout, the ECO stage, the three functional ECOs, the views, the four sign-off configurations side by side (each compares its figures with `runs/signoff.csv`) and the own checks with their failure demonstrations on release 1.4's database |
| `make record` | a sign-off run of its own with `--record`, which rewrites `runs/signoff.csv` after a change that moves the figures |
| `make release` | `make signoff`, then the sign-off command with `--release` |

Stage databases are kept, so a change restarts from the stage it touches.
