Runs
====

Each row is one flow run on the full design. ``signoff.csv`` holds the figures
of the last recorded sign-off run, written by ``make record`` (``signoff run --record``). Setup slack is at SS with 25 ps
uncertainty and 5% derate, hold at FF; both are the flow's own figures unless
the record names sign-off. Ideal clocks before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 7f72d43 and a working-tree change of ``apb_control.sv``
     - detailed placement
     - +40.7
     - 0
     - -7.6 (not repaired yet)
     - not routed
     - not routed
     - 7,635
     - ``r01_trial_placement.rst``
   * - r02
     - d076464
     - final, full sign-off
     - -3.9
     - -3.9
     - +2.5 (func); -131 (shift)
     - 0
     - 0 router violations
     - see record
     - ``r02_first_routed.rst``
   * - r03
     - 47f029b (RTL of 27bf712)
     - final, full sign-off
     - +39.3
     - 0
     - +13.9 (func); -14.1 (shift)
     - 0
     - 0 router violations, DRC clean
     - 8,369
     - ``r03_balanced_trees.rst``
   * - r04
     - 4aa2553 (RTL of 16a881a)
     - final, SIGNOFF PASS
     - +46.2
     - 0
     - +14.6 (func); +0.6 (shift)
     - 0
     - 0 router violations, DRC clean
     - 8,588
     - ``r04_registers_kept.rst``
   * - r05
     - 755658c (RTL of 16a881a), ``make signoff`` from an empty build folder
     - final, ECO stage (no repair), SIGNOFF PASS
     - +33.6 (flow); +33.6 (sign-off)
     - 0
     - +13.1 (func); +1.2 (shift), flow at the fast corner
     - 0
     - 0 router violations, DRC clean
     - 8,603
     - ``r05_release.rst``
   * - r06
     - bfd8121 (RTL of 16a881a), ``make release`` from an empty build folder
     - final, ECO stage (no repair needed), SIGNOFF PASS, release run PASS
     - +45.7 (flow); +45.7 (sign-off)
     - 0
     - +14.9 (func); +14.9 (shift), flow at the fast corner
     - 0
     - 0 router violations, DRC clean
     - 8,637
     - ``r06_release.rst``
   * - ECO trial 1
     - ``make func-eco`` at 85e10e1 on r06's database, not a clean build
     - functional ECO routed, sign-off SIGNOFF FAIL (routing, LVS, equivalence,
       goals)
     - +45.7 (sign-off)
     - 0
     - +14.9 (func and shift, sign-off)
     - 0
     - 7 routing faults at new cells, 3 LVS shorts
     - 8,639
     - ``eco_trials.rst``
   * - ECO trials 2 and 3
     - f9641fb and 333b573 on r06's database
     - functional ECO, routing stage; no sign-off
     - not reached
     - not reached
     - not reached
     - 0
     - see record
     - not reached
     - ``eco_trials.rst``
   * - ECO trial 4
     - development runs on trial 2's edit of r06's database, scripts of bc17b78
     - functional ECO routed with held nets on fixed copies; sign-off SIGNOFF
       FAIL (frozen pattern, a crossing from the sweep, goal count)
     - +45.8 (stage)
     - 0
     - +14.9 (func and shift, stage)
     - 0
     - routing and LVS pass in sign-off
     - 8,633
     - ``eco_trials.rst``
   * - ECO chain
     - ``make release`` at 98cfa44 in the development checkout, r06's base
       build kept, not a clean build
     - base SIGNOFF PASS; ECO SIGNOFF FAIL (``rtl`` random runs only); own
       checks pass on the ECO'd database; no ``--release`` run
     - +45.5 (stage, ECO); +45.7 (base)
     - 0
     - +14.9 (func and shift, stage)
     - 0
     - routing, LVS, DRC pass in sign-off
     - 8,633
     - ``eco_trials.rst``
   * - r07, first attempt
     - 56fc771, ``make release NUM_CORES=12`` in a clean clone, empty build
       folder
     - base to final report; the ECO stage stopped in placement (no site
       found for the tie cell); no sign-off
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
     - ``eco_trials.rst``
   * - r07
     - f93eea8, ``make release NUM_CORES=12`` in a clean clone, empty build
       folder
     - base and functional ECO, both signed off (SIGNOFF PASS each), own checks
       on the ECO'd database, ``--release`` on both
     - +45.7 (sign-off, ECO and base)
     - 0
     - +14.9 (func and shift, sign-off, ECO and base)
     - 0
     - 0 router violations; DRC, LVS, routing pass in sign-off
     - 8,633 (ECO); 8,637 (base)
     - ``r07_release.rst``
   * - release 1.3, development runs 1 to 3
     - 8c18b97, 3a40112 and 586256d's tree in the development checkout, the
       second ECO on r07's release 1.2 database
     - run 1 SIGNOFF FAIL (``equiv``, ``rtl``, ``gatesim``, ``electrical``:
       new registers on a gated clock's leaf, an unbuffered 46-load net); run
       2 SIGNOFF FAIL (``electrical``, one scan enable net); run 3 SIGNOFF
       PASS, recorded, own checks pass
     - +45.1 (run 1), +45.0 (run 2), +45.2 (run 3), sign-off
     - 0
     - +14.4 (run 1), +14.9 (runs 2 and 3), sign-off
     - 0
     - 0 router violations; DRC, LVS, routing pass in sign-off
     - 8,623.3 (run 1), 8,620.5 (run 2), 8,620.7 (run 3)
     - ``r08_release.rst`` (Development runs)
   * - r08
     - 586256d, ``make release NUM_CORES=12`` in a clean clone beside the
       development checkout, empty build folder
     - base, release 1.2 and release 1.3, each SIGNOFF PASS with the lock
       compared, own checks on release 1.3's database, ``--release`` on all
       three
     - +45.2 (sign-off, release 1.3); +45.7 (base and release 1.2)
     - 0
     - +14.9 (func and shift, sign-off, all three)
     - 0
     - 0 router violations; DRC, LVS, routing pass in sign-off
     - 8,621 (release 1.3); 8,633 (release 1.2); 8,637 (base)
     - ``r08_release.rst``
   * - r09
     - 7bed736 (synthesis to placement), fcad276 (clock tree to release 1.4's
       hand-off), ebb9b30 (``make release``), ``NUM_CORES=12`` in one clean
       clone beside the development checkout, empty build folder
     - base, release 1.2, release 1.3 and release 1.4, each SIGNOFF PASS with
       the lock compared, own checks on release 1.4's database, ``--release``
       on all four
     - +45.2 (sign-off, releases 1.3 and 1.4); +45.7 (base and release 1.2)
     - 0
     - +14.9 (func and shift, sign-off, all four)
     - 0
     - 0 router violations; DRC, LVS, routing pass in sign-off
     - 8,623 (release 1.4); 8,621 (release 1.3); 8,633 (release 1.2); 8,637 (base)
     - ``r09_release.rst``
