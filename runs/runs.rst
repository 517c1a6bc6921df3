Runs
====

Each row is one run of the flow or of sign-off that decided something. Timing is at
slow_1p08V_125C (setup) and the worst corner (hold). Figures up to the tree
are the flow's own, with placement parasitics and ideal clocks before the
tree; routed figures are sign-off's, from extracted parasitics. The records
beside this table give the tool's lines and the causes.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 1
     - 1b7e56c, KNOTS 4
     - placement
     - -1.22
     - -9.29
     - -0.09
     - not run
     - not run
     - 58,083
     - 755,554
     - 02-trial-placement.rst
   * - 2
     - 8e31dad, KNOTS 4
     - placement
     - -0.38
     - -1.36
     - -0.39
     - not run
     - not run
     - 45,889
     - 723,341
     - 02-trial-placement.rst
   * - 3
     - a522965, KNOTS 5
     - tree
     - -1.53 (placed), +0.01 (tree)
     - -32.7 (placed)
     - +0.05
     - not run
     - not run
     - 42,140
     - not recorded
     - 02-trial-placement.rst, 03-clock-tree.rst
   * - 4
     - d271261
     - detailed route, stopped
     - +0.64 (global route)
     - 0
     - not recorded
     - 0
     - 15,697 at iteration 0
     - 41,934
     - not recorded
     - 04-route-and-signoff.rst
   * - 5
     - d271261
     - sign-off
     - +1.094
     - 0
     - -0.011
     - 0
     - 0
     - 42,395
     - 753,578
     - 04-route-and-signoff.rst
   * - 6 (placed)
     - d271261
     - placement
     - +0.25
     - 0
     - -0.67 (before the tree)
     - not run
     - not run
     - 39,732
     - not recorded
     - 02-trial-placement.rst
   * - 6
     - d271261
     - sign-off
     - +1.214
     - 0
     - -0.024
     - 0
     - 0
     - 42,723
     - 758,820
     - 05-hold-margin.rst
   * - 7
     - d271261
     - sign-off, SIGNOFF PASS
     - +1.249
     - 0
     - +0.024
     - 0
     - 0
     - 43,246
     - 767,279
     - 05-hold-margin.rst
   * - 8
     - d271261
     - sign-off of run 7 under the lock with the die area, SIGNOFF PASS
     - +1.249
     - 0
     - +0.024
     - 0
     - 0
     - 43,246
     - 767,279
     - 06-closure.rst
   * - 9
     - d271261
     - from the tree with 0.15 ns hold margin, timing sign-off only
     - +1.253
     - 0
     - +0.039
     - 0
     - not run
     - not counted
     - not recorded
     - 06-closure.rst
   * - 10
     - d271261
     - sign-off of run 7 with the committed views, ``--record``, SIGNOFF PASS
     - +1.249
     - 0
     - +0.024
     - 0
     - 0
     - 43,246
     - 767,279
     - 06-closure.rst
   * - 11
     - d271261 (commit 5b4ca00)
     - clean checkout, ``make signoff``, SIGNOFF PASS
     - +1.249
     - 0
     - +0.024
     - 0
     - 0
     - 43,246
     - 767,279
     - 07-views-and-release.rst
   * - 12
     - d271261 (commit 5b4ca00)
     - ``signoff run --release`` on run 11, SIGNOFF PASS
     - +1.249
     - 0
     - +0.024
     - 0
     - 0
     - 43,246
     - 767,279
     - 07-views-and-release.rst
   * - 13
     - d271261 (run 7's database)
     - sign-off timing on cell Liberty 0.1.4, 4 hold misses
     - +1.210
     - 0
     - -0.016
     - 0
     - 0
     - 43,246
     - 767,279
     - 08-release-1.1.rst
   * - 14
     - d271261
     - routed on 0.1.4, fitted RC, scan order, sign-off FAIL (2 slew pins)
     - +0.994
     - 0
     - +0.021
     - 0
     - 0
     - 42,455
     - 752,544
     - 08-release-1.1.rst
   * - 15
     - d271261
     - routed with long-wire repair, sign-off FAIL (equivalence, scan order)
     - +1.156
     - 0
     - +0.025
     - 0
     - 0
     - 42,845
     - 760,635
     - 08-release-1.1.rst
   * - 16
     - d271261
     - pins locked, stopped in detailed routing
     - not run
     - not run
     - not run
     - 0
     - not run
     - not run
     - not run
     - 08-release-1.1.rst
   * - 17
     - d271261
     - routed, sign-off FAIL (one SRAM output load)
     - +1.208
     - 0
     - +0.032
     - 0
     - 0
     - 42,780
     - 759,914
     - 08-release-1.1.rst
   * - 18
     - d271261
     - routed, 35% load margin, sign-off without decks PASS, recorded
     - +1.093
     - 0
     - +0.024
     - 0
     - not run
     - 42,947
     - 762,904
     - 08-release-1.1.rst
   * - 19
     - d271261 (commit a7ef5e6)
     - clean checkout, ``make signoff``, SIGNOFF PASS
     - +1.093
     - 0
     - +0.024
     - 0
     - 0
     - 42,947
     - 762,904
     - 08-release-1.1.rst
   * - 20
     - d271261 (commit a7ef5e6)
     - ``signoff run --release`` on run 19, SIGNOFF PASS
     - +1.093
     - 0
     - +0.024
     - 0
     - 0
     - 42,947
     - 762,904
     - 08-release-1.1.rst
   * - 21
     - d271261 (commit 3a24dea)
     - ``make signoff``, SIGNOFF FAIL on ``record`` only (figures of 1.1 recorded)
     - +0.603
     - 0
     - +0.020
     - 0
     - 0
     - 42,398
     - 715,001
     - 09-release-1.2.rst
   * - 23
     - d271261 (commit 3d75240)
     - ``signoff run --record``, SIGNOFF PASS
     - +1.067
     - 0
     - +0.023
     - 0
     - 0
     - 42,391
     - 715,079
     - 09-release-1.2.rst
   * - 24
     - d271261 (commit 3d75240, then cbcc758)
     - clean checkout, ``make views`` and ``make signoff``, SIGNOFF PASS
     - +1.067
     - 0
     - +0.023
     - 0
     - 0
     - 42,391
     - 715,079
     - 09-release-1.2.rst
   * - 25
     - d271261 (commit 88226c1)
     - ``signoff run --release`` on run 24, SIGNOFF PASS
     - +1.067
     - 0
     - +0.023
     - 0
     - 0
     - 42,391
     - 715,079
     - 09-release-1.2.rst
   * - 26
     - d271261 (commit 3e7dc97, with a draft of 6571521's eco_hold.tcl)
     - full ``signoff run``, SIGNOFF FAIL on ``clocks`` (clock-pin slew at typ) and ``record``
     - +0.902
     - 0
     - +0.029
     - 0
     - 0
     - 43,483
     - 728,106
     - 10-release-1.3.rst
   * - 27
     - d271261 (working tree, balancing buffers sized by span)
     - stopped in detailed routing, replaced by run 28
     - not run
     - not run
     - not run
     - 0
     - not run
     - not run
     - not run
     - 10-release-1.3.rst
   * - 28
     - d271261 (commit 269e77c)
     - ``signoff run --record``, SIGNOFF PASS
     - +0.927
     - 0
     - +0.030
     - 0
     - 0
     - 43,237
     - 725,045
     - 10-release-1.3.rst
   * - 29
     - d271261 (commit b97767d, then 2ee86b6)
     - clean checkout, ``make views`` and ``make signoff``, SIGNOFF PASS
     - +0.927
     - 0
     - +0.030
     - 0
     - 0
     - 43,237
     - 725,045
     - 10-release-1.3.rst
   * - 30
     - d271261 (commit 3155504)
     - ``signoff run --release`` on run 29, SIGNOFF PASS
     - +0.927
     - 0
     - +0.030
     - 0
     - 0
     - 43,237
     - 725,045
     - 10-release-1.3.rst
   * - 31
     - revision 2 (346894d)
     - metal-only stage, first routing; sign-off without the function group
     - met
     - 0
     - met
     - n/a
     - 0
     - 43,237
     - 725,045
     - 11-release-1.4.rst
   * - 32
     - revision 2
     - metal-only stage, other nets held as special wiring, stopped
     - not run
     - not run
     - not run
     - n/a
     - 6
     - 43,237
     - 725,045
     - 11-release-1.4.rst
   * - 33
     - revision 2
     - as 32 with new taps, stopped, router crash
     - not run
     - not run
     - not run
     - n/a
     - 6
     - 43,237
     - 725,045
     - 11-release-1.4.rst
   * - 34
     - revision 2 (2d826a4)
     - metal-only stage, other wires put back from copies
     - see 36
     - see 36
     - see 36
     - n/a
     - 0
     - 43,237
     - 725,045
     - 11-release-1.4.rst
   * - 35
     - revision 2
     - as 34, router below Metal5, stopped
     - not run
     - not run
     - not run
     - n/a
     - 2
     - 43,237
     - 725,045
     - 11-release-1.4.rst
   * - 36
     - revision 2 (2d826a4)
     - sign-off of run 34, SIGNOFF PASS
     - +0.941
     - 0
     - +0.034
     - 0
     - 0
     - 43,237
     - 725,045
     - 11-release-1.4.rst
   * - 37
     - revision 1 (346894d)
     - clean checkout, base from synthesis, equal to release 1.3's digest
     - +0.927
     - 0
     - +0.030
     - 0
     - 0
     - 43,237
     - 725,045
     - 11-release-1.4.rst
   * - 38
     - revision 2 (8478b4a)
     - clean checkout, ``make signoff``: SIGNOFF PASS, two own checks failed
     - +0.941
     - 0
     - +0.034
     - 0
     - 0
     - 43,237
     - 725,045
     - 11-release-1.4.rst
   * - 39
     - revision 2 (094ab99)
     - clean checkout, ``make signoff``: SIGNOFF PASS for revision 2 and release 1.3, every own check passing
     - +0.941
     - 0
     - +0.034
     - 0
     - 0
     - 43,237
     - 725,045
     - 11-release-1.4.rst
   * - 40
     - revision 2 (0023a5a)
     - ``signoff run --release`` on run 39
     - +0.941
     - 0
     - +0.034
     - 0
     - 0
     - 43,237
     - 725,045
     - 11-release-1.4.rst
   * - 41
     - revision 2 (5a82938)
     - sign-off ``slack`` of release 1.4's layout with mode ``capture``: hold misses at both reset synchronizers
     - +0.941
     - 0
     - -0.016
     - 0
     - 0
     - 43,237
     - 725,045
     - 12-release-1.5.rst
   * - 42
     - revision 2 (5a82938)
     - capture fix, guides up to Metal4; sign-off timing, crossings, frozen, equiv pass; Metal5 changes
     - +0.941
     - 0
     - +0.034
     - 0
     - 0
     - 43,237
     - 725,045
     - 12-release-1.5.rst
   * - 43
     - revision 2 (3c69f04)
     - capture fix, guides up to Metal3; whole sign-off: every check but ``rebuilt`` and ``record`` passes
     - +0.941
     - 0
     - +0.033
     - 0
     - 0
     - 43,237
     - 725,045
     - 12-release-1.5.rst
   * - 44
     - revision 2 (4583717)
     - clean checkout, ``make signoff``: SIGNOFF PASS for release 1.5 (three modes) and release 1.3, every own check passing
     - +0.941
     - 0
     - +0.033
     - 0
     - 0
     - 43,237
     - 725,045
     - 12-release-1.5.rst
   * - 45
     - revision 2 (24999c6)
     - ``signoff run --release`` on run 44
     - +0.941
     - 0
     - +0.033
     - 0
     - 0
     - 43,237
     - 725,045
     - 12-release-1.5.rst
   * - 46
     - revision 2, 120 MHz constraints (27100eb)
     - probe: sign-off timing of release 1.5's layout at 8.333 ns (``make grade-probe``)
     - -0.156
     - -0.839
     - +0.033
     - 0
     - not run
     - 43,237
     - 725,045
     - 13-grade-120.rst
   * - 47
     - revision 2, 120 MHz grade (ac8917f)
     - grade flow with the capture registers at their pins, routed, sign-off of three modes
     - +0.220
     - 0
     - +0.032
     - 0
     - 0
     - 43,343
     - 729,030
     - 13-grade-120.rst
   * - 48
     - revision 2, 120 MHz grade (27100eb)
     - control without the capture placement, global route (flow's estimate)
     - +0.27
     - 0
     - +0.03
     - 0
     - not run
     - not counted
     - not counted
     - 13-grade-120.rst
   * - 49
     - revision 2, 120 MHz grade (ac8917f)
     - table-read clock gates left in place, tree (flow's estimate)
     - +0.10
     - 0
     - +0.03
     - not run
     - not run
     - not counted
     - not counted
     - 13-grade-120.rst
   * - 50
     - revision 2, both grades (ac8917f)
     - clean checkout, ``make signoff`` and ``make signoff-grade``: SIGNOFF PASS for release 1.5, release 1.3 and the 120 MHz grade, every own check passing
     - +0.220
     - 0
     - +0.032
     - 0
     - 0
     - 43,343
     - 729,030
     - 13-grade-120.rst
   * - 51
     - revision 2, 120 MHz grade (b063283)
     - ``signoff run signoff/monreale_dmc_120.toml --release`` on run 50
     - +0.220
     - 0
     - +0.032
     - 0
     - 0
     - 43,343
     - 729,030
     - 13-grade-120.rst
   * - 52
     - revision 2, 1.5 and grade layouts unfilled
     - ``signoff run`` density configurations, ``--only drc``, unfilled GDS
     - ..
     - ..
     - ..
     - ..
     - density: 13 rules fail
     - 43,237 / 43,343
     - 725,045 / 729,030
     - 14-release-1.7.rst
   * - 53
     - revision 2, both layouts
     - fill of the plan (2 to 5 um tiles, 1.0 um to metal, clock 2.5 um and footprint); fill timing and power
     - +0.188 (grade, fill grounded)
     - 0
     - +0.032
     - 0
     - density: Metal1 to Metal3, windows and Activ fail
     - 43,343
     - 729,030
     - 14-release-1.7.rst
   * - 54
     - revision 2, grade
     - fill at the kit's minimum spaces, 1 um tiles, same clock keep-out
     - not run
     - ..
     - ..
     - ..
     - density: Metal2 and windows fail
     - 43,343
     - 729,030
     - 14-release-1.7.rst
   * - 55
     - revision 2, grade
     - clock keep-out reduced, three variants
     - not run
     - ..
     - ..
     - ..
     - windows fail, or pass at 7.323 mW of clock network
     - 43,343
     - 729,030
     - 14-release-1.7.rst
   * - 56
     - revision 2, grade
     - full clock keep-out on Metal1, Metal4, Metal5, TopMetal1, reduced on Metal2 and Metal3
     - not run
     - ..
     - ..
     - ..
     - Metal4 and Metal5 windows fail
     - 43,343
     - 729,030
     - 14-release-1.7.rst
   * - 57
     - revision 2, grade
     - full clock keep-out, low windows filled again in three steps
     - not run
     - ..
     - ..
     - ..
     - density passes but TM2.c and AFil.g (Activ not filled in this run); clock network 7.169 mW
     - 43,343
     - 729,030
     - 14-release-1.7.rst
   * - 58
     - revision 2, both layouts (176d10c)
     - ``make fill``, ``make grade-fill``, fill timing; working-tree sign-off stopped by the memory limit
     - +0.937 / +0.167 (fill grounded)
     - 0
     - +0.034 / +0.034
     - 0
     - fill clear of drawn shapes and cells
     - 43,237 / 43,343
     - 725,045 / 729,030
     - 14-release-1.7.rst
   * - 59
     - revision 2, both layouts filled (176d10c to dd4241e)
     - clean checkout: ``make signoff-grade``, the sign-off runs of both layouts and density, fill reports
     - +0.220 / +0.941 (sign-off), +0.167 / +0.937 (fill grounded)
     - 0
     - +0.032 / +0.033
     - 0
     - 0; density only TM2.c
     - 43,343 / 43,237
     - 729,030 / 725,045
     - 14-release-1.7.rst
   * - 60
     - revision 2, both layouts filled (dd4241e)
     - ``signoff run --release`` of both configurations
     - +0.941 / +0.220
     - 0
     - +0.033 / +0.032
     - 0
     - 0
     - 43,237 / 43,343
     - 725,045 / 729,030
     - 14-release-1.7.rst
   * - 61
     - revision 2 (9b3ffae) on a new machine; revision 3 RTL
     - clean clone: base, revision 2, capture fix and grade rebuilt from the committed files; locked bench on revision 2's RTL (4 runs fail); function group on revision 3 (pass)
     - +0.941 / +0.220
     - 0
     - +0.033 / +0.032
     - 0
     - 0
     - 43,237 / 43,343
     - 725,045 / 729,030
     - 15-release-1.8.rst
   * - 62
     - revision 3 (working tree)
     - grade's revision-3 stage with Metal4 guides, stopped on 2 antenna violations
     - not timed
     - not timed
     - not timed
     - 0
     - 0 routing, 2 antenna
     - 43,343
     - 729,030
     - 15-release-1.8.rst
   * - 63
     - revision 3 (233c1c4)
     - both revision-3 stages with Metal3 guides, fill, views; sign-off timing, equiv, rtl, frozen and crossings on both
     - +0.940 / +0.220
     - 0
     - +0.033 / +0.032
     - 0
     - 0
     - 43,237 / 43,343
     - 725,045 / 729,030
     - 15-release-1.8.rst
   * - 64
     - revision 3, both layouts filled (734db33)
     - clean checkout: ``make signoff`` and ``make signoff-grade``, the sign-off runs of both layouts and density, own checks
     - +0.940 / +0.220
     - 0
     - +0.033 / +0.032
     - 0
     - 0; density only TM2.c
     - 43,237 / 43,343
     - 725,045 / 729,030
     - 15-release-1.8.rst
   * - 65
     - revision 3, both layouts filled (c5d767a)
     - ``signoff run --release`` of both configurations
     - +0.940 / +0.220
     - 0
     - +0.033 / +0.032
     - 0
     - 0
     - 43,237 / 43,343
     - 725,045 / 729,030
     - 15-release-1.8.rst
   * - 66
     - revision 3 (c5d767a, d8a20c0, b89ca3a)
     - ``.ci/run`` on clean clones: stopped at ``xcheck-fault`` and then ``param-check``, passed on b89ca3a in 2218 s; sign-off's mutants check with the extra bench on signoff 1.6d
     - not run
     - not run
     - not run
     - not run
     - not run
     - 43,237 / 43,343
     - 725,045 / 729,030
     - 15-release-1.8.rst
   * - 67
     - revision 3, both layouts filled (b89ca3a)
     - new machine: ``make final``, ``make grade``, both fills and views from the committed files, then ``signoff run --release`` of both configurations
     - +0.940 / +0.220
     - 0
     - +0.033 / +0.032
     - 0
     - 0
     - 43,237 / 43,343
     - 725,045 / 729,030
     - 15-release-1.8.rst
   * - 68
     - revision 3, both layouts filled (44b71b0)
     - rebuilt checkout: ``make signoff`` whole, the grade's fill and own reports; ``signoff run --release`` of both configurations and ``.ci/run`` at 44b71b0
     - +0.940 / +0.220
     - 0
     - +0.033 / +0.032
     - 0
     - 0 with the kit's extra rules; density only TM2.c
     - 43,237 / 43,343
     - 725,045 / 729,030
     - 15-release-1.8.rst
