Release 1.7, fill
=================

Release 1.7 fills both shipped layouts of revision 2, release 1.5's at
106 MHz and the 120 MHz grade's, to the kit's density rules, and signs them
off on the filled GDS. The plan is in doc/plan.rst, Fill, and the review of
the plan in doc/design_review.rst, DR-50 to DR-58.

Probe (run 52)
--------------

``signoff run`` of the density configurations with ``--only drc`` on both
unfilled GDS files (``-D gds=...``), 22.6 minutes each::

    FAIL  drc          3 of 16 items passed, 1365 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
        fail rule/M2Fil.h: 12 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
        ...
        fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'

==========  ===========  =========  ====================================
Layer       Release 1.5  Grade      Failing rules
==========  ===========  =========  ====================================
Activ       33.10%       33.14%     AFil.g
GatPoly     23.90%       23.88%     none
Metal1      27.79%       27.84%     M1.j, M1Fil.h (1 window)
Metal2      16.48%       16.60%     M2.j, M2Fil.h (12 windows, 7.6%)
Metal3      19.80%       20.15%     M3.j, M3Fil.h (12 windows)
Metal4      18.63%       19.34%     M4.j, M4Fil.h (12 windows, 6.3%)
Metal5      12.39%       13.08%     M5.j, M5Fil.h (12 windows)
TopMetal1   4.25%        4.25%      TM1.c
TopMetal2   0%           0%         TM2.c
==========  ===========  =========  ====================================

The six SRAMs hold 861,664 um2 of the die, 11.9% of it in Metal2 and 15.1%
in Metal4 inside their outlines, so outside them Metal2 was at 6.6% and
Metal4 at 5.2%.

Extractor case
--------------

The extractor that sign-off uses ignores fill in the database: 68 fill boxes
on Metal2 and Metal3 over a 100 um square left every net of release 1.5's
SPEF unchanged, while the same boxes as ``VSS`` special wiring changed 1,047
nets. ``make rcx-fill-case`` keeps this as a small case and measures one
0.2 um Metal3 wire against one grounded tile::

    Tile                        Total fF  Added fF  Added aF/um
    Metal3 beside, 1.0 um          4.346    +0.130        +13.0
    Metal3 beside, 2.0 um          4.244    +0.027         +2.7
    Metal3 beside, 2.5 um          4.217    +0.001         +0.1
    Metal3 beside, 3.0 um          4.216    +0.000         +0.0
    Metal4 over                    4.592    +0.375        +37.5

Fill runs (53 to 57)
--------------------

Each run filled the grade's layout, and runs 53 and 57 release 1.5's too.
Density is the kit's deck, the clock network the grade's on the workload
with the fill grounded (``make grade-fill-power``, limit 7.1 mW, 7.098 mW
without fill).

====  =================================================  ===============================  ============
Run   Rules                                              Density, grade                   Clock network
====  =================================================  ===============================  ============
53    plan: tiles 2 to 5 um, 1.0 um to drawn metal,      Metal2 28.2%, Metal3 31.7%,      7.113 mW
      1.2 um apart; clock 2.5 um and footprint 0.5 um    Activ 34.6%; windows fail
54    kit minimum: tiles 1 to 5 um, 0.42 um; clock as    Metal2 34.3%; windows 16.7%      not run
      53, with the footprint shielded by drawn metal     (Metal2) to 23.7% (Metal4)
55    clock 1.5 um and the adjacent footprint; 1.0 um    windows of Metal2 and Metal3     7.168, 7.290,
      without footprint; 0.42 um                         fail at 20.9%, at 24.4%; pass     7.323 mW
56    clock 3.0 um and footprint 2.0 um on Metal1,       Metal4 and Metal5 windows fail   7.159, 7.183
      Metal4, Metal5 and TopMetal1; 1.0 or 0.42 um on    (19.1%, 22.9%)                   mW
      Metal2 and Metal3
57    full clock keep-out, low windows filled again      every rule passes but TM2.c      7.169 mW
      nearer the clocks in three steps
====  =================================================  ===============================  ============

Run 53's fill was the plan's; its Metal2 fill covered under half of the free
area, because 2 um tiles with 1.2 um between them fit few of the gaps between
routed wires. Run 54 went to the kit's minimum spaces and 1 um tiles, which
met every global minimum but Metal2's, and left the windows over the middle
of the core short. The middle of the core is where the clock tree is
densest, and run 55 showed that only fill as near the clocks as to any other
net raises those windows to 25%, at 0.225 mW more clock-network power. Runs
56 and 57 therefore keep the full clock keep-out everywhere and give it up
only in the windows that need it. With all three steps taken only where a
window is still low, the grade's clock network reads 7.169 mW on the bound,
against 7.113 mW for the plan's fill that met no density rule. In Activ the
kit's 0.42 um filler space (AFil.b, rule revision 0.4) took the fill from
34.8% to 35.3% of the die.

Final fill (run 58)
-------------------

``make fill`` and ``make grade-fill``, about 10 minutes to fill and 9 to
measure each on 4 threads. The fill is the same, digest for digest, in the
clean checkout of run 59.

==========  ====================  ====================
Layer       Release 1.5 fill      Grade fill
==========  ====================  ====================
Activ       3,452, 60,358 um2     3,452, 60,358 um2
Metal1      105,894, 231,984 um2  107,042, 229,511 um2
Metal2      111,463, 573,229 um2  115,758, 544,323 um2
Metal3      95,365, 531,079 um2   94,701, 499,593 um2
Metal4      116,760, 665,253 um2  137,395, 621,664 um2
Metal5      163,963, 1,044,706    162,237, 993,189 um2
TopMetal1   7,949, 656,800 um2    7,863, 641,875 um2
==========  ====================  ====================

Sign-off of the four configurations in the working checkout, side by side
with the clean checkout's fill, was stopped by the kernel's memory limit
after 15 to 19 minutes (four ``signoff`` processes of about 7 GB each). The
sign-off figures below come from the clean checkout's run 59.

Clean checkout (run 59)
-----------------------

A clean clone of 176d10c, with the routed layouts of release 1.6's clean
checkout (run 50) reused by their stage hashes, ran ``make signoff`` and
``make signoff-grade`` side by side. The fill stages rebuilt both fills with
the working build's digests (fill_boxes.txt and fill.gds equal). The four
sign-off runs side by side again met the memory limit, which stopped
release 1.5's two runs, and both makes were stopped. The grade's make was
started again alone and release 1.5's sign-off runs were then run two at a
time in the same checkout (at cfdf9ff and dd4241e, which differ from 176d10c
by the density configurations' records, a fault case, a report script and the
picture target), with its fill reports after them::

    SIGNOFF PASS monreale_dmc_120: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF OPEN monreale_dmc_120_density (not signed off): 30 passed; open: drc; not applicable: frozen, levels, faults
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: TopMetal2 is the chip's layer ...]
    SIGNOFF OPEN monreale_dmc_density (not signed off): 31 passed; open: drc; not applicable: levels, faults
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' [open: ...]

Release runs (run 60), at dd4241e in the same checkout::

    signoff run signoff/monreale_dmc.toml --release
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS monreale_dmc: 32 passed; not applicable: levels, faults
    signoff run signoff/monreale_dmc_120.toml --release
    SIGNOFF PASS monreale_dmc_120: 31 passed; not applicable: frozen, levels, faults

Release 1.5's release run took 21 min 54 s. Its full run without
``--release`` was stopped by the memory limit both times and was not run a
third time, so release 1.5's DRC with the kit's extra rules on the filled GDS
comes from its density run, which ran them and found only TM2.c.

DRC ran with the extra rules in the full runs (41 minutes on the filled
grade), LVS traced every fill shape for shorts (clean), and ``rebuilt`` held
the committed views, with the fill-grounded slow models and the rebuilt
SDCs, to the clean checkout's.

The grade's own reports then gave::

    fill-timing: PASS
    clock-power-check: FAIL: build/fill/grade_120/timing/reports/clock_power_fill.txt: clock network 7.186 mW, over the limit of 7.100 mW
    fill-abstract: PASS, every metal fill shape lies inside views/grade_120/monreale_dmc.lef
    sdc-readback: output_hold  slow_1p08V_125C +0.384732 ns, sign-off +0.395700 ns, difference -0.010968 ns, beyond 0.001 ns
    sdc-readback: func slow, signoff parasitics: FAIL: slack differs from sign-off by more than its tolerance

The read-back on the views' own parasitics passed in every mode and corner.
On sign-off's parasitics without fill, the slow corner's port slacks moved
by up to 11 ps, because the hand-off SDCs now name the register nearest the
mean clock arrival with the fill grounded. Release 1.5's read-back moved
by up to 5.3 ps the same way. Both misses stand in signoff/pending. Release
1.3's configuration was not run again.

Release 1.5's own checks in the same checkout: ``fill-parasitics``,
``fill-capacitance``, ``fill-timing``, ``fill-power`` and ``fill-reports``
and their four fault targets, ``rcx-fill-case`` and its fault,
``fill-density-fault``, ``fill-abstract`` and its fault, ``check-abstract``,
``integrator-rails``, ``read-ports``, ``clock-power`` and its fault,
``path-classes`` and its fault, and ``pin-lock`` and its fault passed;
``sdc-readback`` failed as above.

Results with the fill
---------------------

The tables of the README (Fill in release 1.7) come from this run's
reports, copied to runs/fill/ (release 1.5) and runs/grade_120/fill/. The
grade's worst setup path stays the register file's clock-gate enable
(+0.220 to +0.167 ns with the fill grounded), and the SRAM read classes gain
slightly (grid read +0.992 to +1.005 ns), because their capture clocks
arrive later. Hold gains at every fast corner (+0.032 to +0.034 ns).

Metal-only lineage
------------------

The base of release 1.3 with release 1.5's front-end fill (``fill.py
--front-end-from``, as ``make fill-base``) against filled release 1.5, by
scripts/mask_diff.py in the working build on run 58's fill, whose files the
clean checkout rebuilt digest for digest (runs/fill/mask_diff.txt)::

    mask-diff: PASS: every front-end layer is unchanged (11 layers)

Activ fill (1/22) is equal in both; every changed layer is a metal, via or
metal fill layer. The clean checkout's ``make fill-mask-diff`` had not ended
when this record was written.

What was not run
----------------

* No extractor of floating fill was run, so every fill figure is the
  grounded bound, and the true one lies between it and sign-off's.
* Release 1.3's sign-off, the scan checks and the own checks whose inputs
  the fill does not change (scan shift and capture, base digest, mask and
  net comparisons of the metal-only stages, spare report, Liberty revisions,
  wire-estimate correlation) were not run again for release 1.7.
* GatPoly fill and the kit's poly-over-Activ pattern were not tried.

