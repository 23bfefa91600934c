Runs
====

Every run that decided something, newest last. Slack figures are at ss
(1.60 V, 100 C) with the specification's uncertainty and 5% derates. The SRAM
macros have a typical view only, so every timing figure is an estimate.

``signoff.csv`` is written by the sign-off command (``signoff run
signoff/molasse_evm.toml --record``) and holds the figures of run r031's
layout, against which the record check holds every later full run. The rows
named ``molasse_evm-eco`` are release 1.1's, written by run r036 from
``signoff/molasse_evm_eco.toml``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - r001 model
     - 4eb9b70
     - reference model on the three test cases
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r001_model_evm.rst``
   * - r002 bench
     - 1189c65
     - RTL testbench, 10 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r002_first_bench.rst``
   * - r003 place
     - 1189c65
     - global placement, repair_design, no repair_timing
     - 43,831
     - -14.17
     - -5,275
     - +0.12
     - n/a
     - n/a
     - 47.4 % of 5.39 mm2
     - ``r003_first_placement.rst``
   * - r004 groute
     - 1189c65
     - trial clock tree and global route
     - 43,831
     - -25.1
     - n/a
     - -5.3
     - 178
     - n/a
     - n/a
     - ``r003_first_placement.rst``
   * - r005 bench
     - 77a9658
     - RTL testbench, 10 runs, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r005_bench_and_mutants.rst``
   * - r005b bench
     - 4b42edc
     - RTL testbench, 10 runs, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r005_bench_and_mutants.rst``
   * - r006 place
     - 5aa2dc2
     - placement with repair_timing, trial clock tree
     - 44,885
     - -0.049
     - -0.19
     - +0.12
     - not run
     - n/a
     - 48.5 % of 5.33 mm2
     - ``r006_placed_timing.rst``
   * - r007 route
     - 3058f37
     - detailed route, fill, GDS, sign-off by group
     - 44,885
     - -2.824
     - -21.32
     - +0.029
     - 0
     - 1,131 (router 0)
     - 49.4 % of 5.33 mm2
     - ``r007_first_route.rst``
   * - r008 route
     - bf6404d
     - detailed route, fill, GDS, sign-off timing
     - 44,869
     - -2.402
     - -10.45
     - +0.085
     - 0
     - router 0, deck not run
     - 40 % placement density
     - ``r008_spread_placement.rst``
   * - r009 signoff
     - 7162075
     - every stage to GDS with the ECO, views, sign-off by group and
       ``make signoff``
     - 45,023
     - -0.488
     - -2.28
     - +0.082
     - 0
     - router 0, deck 0
     - 51.1 % of 5.33 mm2
     - ``r009_eco_and_full_signoff.rst``
   * - r010 groute
     - f9dd361
     - cts, global route and a first detailed route to 0 violations with
       the balanced H-tree; stopped in the antenna round, no database
     - 45,023
     - -0.28 (global route)
     - -1.68
     - +0.07
     - 0
     - n/a
     - same placement as r009
     - ``r010_balanced_h_tree.rst``
   * - r011 sync delay
     - 0b9ac76
     - bench runs with a random capture delay at every synchronizer
       (``make sync-delay-sweep``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r011_sync_capture_delay.rst``
   * - r012 FFT step
     - b3db3f7
     - bench with the slot-gap assertion, and the late step planted as a
       fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r012_fft_late_timing_step.rst``
   * - r013 views
     - b27d185
     - hand-off views of run r009's layout built again and checked as a
       macro
     - 45,023
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - same layout as r009
     - ``r013_handoff_views.rst``
   * - r014 clock
     - 91f2875
     - cts and global route from run r010's placement, to tabulate the core
       tree's stages and try leaf sizing, early-leaf delays and a
       double-width rule
     - 45,023
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - same placement as r010
     - ``r014_clock_tree_stages.rst``
   * - r015 groute
     - 49cbcbb
     - synthesis to global route with the 46 % outline, adders without
       ``dc2``, SRAM read buffers, scan trees and a 0.15 ns setup margin
     - 46,846
     - +0.03 (global route)
     - 0
     - +0.11
     - 0
     - n/a
     - 46.0 % of 5.54 mm2 at the start
     - ``r015_outline_adders_and_buffers.rst``
   * - r016 signoff
     - 91f2875
     - one uninterrupted ``make signoff`` from a clean clone, with the ECO,
       views, views-check and ``make scan-capture``
     - 46,877
     - +0.137
     - 0
     - +0.100
     - 0
     - router 0, deck 0
     - 46.0 % of 5.54 mm2 at the start
     - ``r016_final_run.rst``
   * - r017 signoff
     - 93209f2
     - ``make signoff`` from a clean clone, stopped by hand in detailed
       route, because the ECO of that commit stops with EST-0104 (run r019)
     - 46,877
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 46.0 % of 5.54 mm2 at the start
     - none, this row
   * - r018 signoff
     - a439381
     - ``make signoff`` from a clean clone through the ECO, GDS and views,
       stopped in the sign-off command; its parasitics, slack, clocks and
       electrical groups run apart
     - 46,877
     - +0.162
     - 0
     - +0.101
     - 0
     - router 0
     - 46.0 % of 5.54 mm2 at the start
     - ``r018_full_run_to_views.rst``
   * - r019 ECO
     - a439381
     - the ECO with the routed clock balance and the electrical size-up, on
       run r016's routed database, then finish and the sign-off timing
       groups
     - 46,877
     - +0.162
     - 0
     - +0.101
     - 0
     - router 0
     - same layout as r016 before the ECO
     - ``r019_routed_clock_balance.rst``
   * - r020 tree
     - a439381
     - tree stage from run r016's placement with four inputs a level
       buffer; stopped after the tree stage, change dropped
     - 46,877
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - same placement as r016
     - ``r019_routed_clock_balance.rst``
   * - r021 signoff
     - 1f3d19c
     - one ``make signoff`` from a clean clone through every stage, the ECO,
       GDS, views, the sign-off command and the project's checks, then
       ``make scan-capture``; SIGNOFF FAIL, 28 passed, electrical failed
     - 46,877
     - +0.163
     - 0
     - +0.099
     - 0
     - router 0, DRC and LVS pass
     - 46.0 % of 5.54 mm2 at the start
     - ``r021_final_run.rst``
   * - r022 tree
     - 1f3d19c
     - tree stage from run r018's placement with a repeater every 650 um, not committed;
       stopped after the tree stage, change dropped
     - 46,877
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - same placement as r018
     - ``r022_tree_stage_attempts.rst``
   * - r023 tree
     - 1f3d19c
     - global route of run r018's tree with double spacing on the trunk and
       first-level nets, then detailed route and extraction; ECO stopped,
       change not committed
     - 46,877
     - -0.01 at global route
     - -0.01
     - +0.14
     - 0
     - router 0
     - same placement as r018
     - ``r022_tree_stage_attempts.rst``
   * - r024 tree
     - 1f3d19c
     - global route of run r018's tree with double spacing on the trunk
       only, not committed; change dropped
     - 46,877
     - -0.09 at global route
     - -0.09
     - +0.09
     - 0
     - n/a
     - same placement as r018
     - ``r022_tree_stage_attempts.rst``
   * - r025 tree
     - 1f3d19c
     - tree stage from run r018's placement with the first level on the
       root's side of the centre macro, not committed; change dropped
     - 46,877
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - same placement as r018
     - ``r022_tree_stage_attempts.rst``
   * - r026 tree
     - b66370c
     - tree stage, global route, detailed route and extraction from run
       r018's placement with each first-level buffer on the side facing
       its branch; ECO not finished; change kept
     - 46,877
     - +0.14 at global route
     - 0
     - +0.09
     - 0
     - router 0
     - same placement as r018
     - ``r022_tree_stage_attempts.rst``
   * - r027 ECO
     - 6b240dc
     - the ECO with the slew margin of b4cfd01 on run r021's routed
       database, then extraction by the flow; no finish or sign-off
     - 46,877
     - +0.14 in the ECO
     - 0
     - +0.10
     - 0
     - router 0
     - same layout as r021 before the ECO
     - ``r021_final_run.rst``
   * - r028 signoff
     - 4a3af8f
     - one ``make signoff`` from a clean clone through every stage, the ECO,
       GDS, views, the sign-off command and the project's checks, with
       ``make scan-capture`` on the same build; SIGNOFF OPEN, 29 passed,
       electrical open on one net; core tree within its limits
     - 46,877
     - +0.460
     - 0
     - +0.079
     - 0
     - router 0, DRC and LVS pass
     - 46.0 % of 5.54 mm2 at the start
     - ``r028_final_run.rst``
   * - r029 ECO
     - ee56760
     - the ECO's electrical pass on run r028's ECO database, then the
       flow's extraction, the finishing stage and the sign-off command's
       parasitics, slack, clocks and electrical groups; no pin over a limit
     - 46,877
     - +0.459
     - 0
     - +0.079
     - 0
     - router 0
     - same layout as r028 before the pass
     - ``r028_final_run.rst``
   * - r030 ECO
     - 8edcfdc
     - the whole ECO stage, both passes, on a copy of run r028's routed
       database, then the flow's extraction; no pin over a limit; then, at
       1b7ee57, the finishing stage and the sign-off command's parasitics,
       slack, clocks and electrical groups, which all passed
     - 46,877
     - +0.45 in the ECO
     - 0
     - +0.08
     - 0
     - router 0
     - same layout as r028 before the ECO
     - ``r028_final_run.rst``
   * - r031 signoff
     - 1b7ee57
     - one ``make signoff`` from a clean clone through every stage, the ECO,
       GDS, views, the sign-off command and the project's checks, with
       ``make scan-capture`` on the same build; SIGNOFF PASS, 30 passed, and
       every project check passed
     - 46,877
     - +0.451
     - 0
     - +0.079
     - 0
     - router 0, DRC and LVS pass
     - 46.0 % of 5.54 mm2 at the start
     - ``r031_final_run.rst``
   * - r031 release
     - ca402ef
     - ``signoff run --release`` on run r031's clone and build, with
       ``signoff/pending`` cleared and ``runs/signoff.csv`` renewed from
       r031; SIGNOFF PASS, 31 passed, record 18 of 18; release 1.0
     - 46,877
     - +0.451
     - 0
     - +0.079
     - 0
     - router 0, DRC and LVS pass
     - same layout as r031
     - ``r031_final_run.rst``
   * - r032 eco
     - 1e9793d
     - ``make RELEASE=1.1 views`` on a copy of run r031's build, then
       ``signoff run signoff/molasse_evm_eco.toml --record`` and the
       project's checks; SIGNOFF FAIL, 28 passed, equiv, gatesim and rtl failed on the clock gate copies of ``invalid_count``; every project check passed
     - 46,916
     - +0.456
     - 0
     - +0.079
     - n/a
     - router 0, DRC and LVS pass
     - same outline as r031
     - ``r032_eco_release_1v1.rst``
   * - r033 eco fix
     - da015cf
     - ``flow/eco_patch.tcl`` with the clock gate copies moved, on release
       1.0's final database, then ``signoff run --only equiv,gatesim,rtl``
       on the patched database; equiv 6 of 6, rtl 7 of 7, gatesim 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - router 0
     - same outline as r031
     - ``r032_eco_release_1v1.rst``
   * - r034 eco fix
     - da015cf
     - ``make RELEASE=1.1 views`` from r033's patched database: the ECO
       timing pass stopped in ``repair_timing`` with GRT-0703, not yet
       diagnosed
     - n/a
     - -10.55 before repair
     - n/a
     - n/a
     - n/a
     - n/a
     - same outline as r031
     - ``r032_eco_release_1v1.rst``
   * - r035 eco pass
     - f18a15e, 6119921
     - release 1.0 to views from a clean clone, figures as r031; on a copy,
       release 1.1 to views: GRT-0703 found in the ECO's buffer removal and
       skipped; partial sign-off of 1.1 (equiv, frozen, antenna, electrical,
       slack pass); SRAM pins 0.1075 ns at ss
     - n/a
     - +0.355 (1.1)
     - 0
     - +0.080 (1.1)
     - n/a
     - router 0
     - same outline as r031
     - ``r035_eco_timing_pass_and_sram_pins.rst``
   * - r036 signoff
     - 6119921
     - one ``make signoff RECORD=1.1`` of both releases from a clean clone:
       SIGNOFF PASS for release 1.0 (31 passed, record check passed) and
       for release 1.1 (31 passed), every project check passed on both;
       ``--release`` of release 1.1 SIGNOFF PASS (32 passed)
     - 46,661 (1.1), 46,622 (1.0)
     - +0.355 (1.1), +0.451 (1.0)
     - 0
     - +0.080 (1.1), +0.079 (1.0)
     - 0
     - 0, DRC and LVS pass
     - 5,638,022 um2 die
     - ``r036_signoff_both_releases.rst``
