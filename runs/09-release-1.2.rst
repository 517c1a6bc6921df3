Release 1.2
===========

Release 1.2 recovers clock power. It keeps the RTL of d271261, the testbench,
the outline, the utilization target, the pin positions, the eight chains, the
modes and every limit and target of release 1.1. What changes is the clock
tree's buffers and clusters, the buffers of flow/post_cts.tcl, a goal on the
workload's power, and the report ``make clock-power``.

Where the clock power went
--------------------------

``make clock-power`` (scripts/clock_power.tcl) reads a routed database with
sign-off's typ_1p20V_25C SPEF, sign-off's activity of the ``workload`` run and
its port loads, walks the clock network from both clock ports, and splits its
power by kind of cell, by level (cells from the port) and by clock group.
It gives the registers' clock-pin internal power, found with every other
register pin held still, and what the scan hops add to the register outputs'
switching. scripts/clock_power_check.py rejects a report with a missing
section, an unparsed line or kinds that don't add up; ``make
clock-power-fault`` shows each of the three on a report made bad from the 1.1
baseline (tests/cases/clock_power_*).

On run 18 (release 1.1) it gives 11.492 mW for the clock network, sign-off's
``clock_power_mw`` of the same run to the microwatt (runs/clock_power_1.1.txt):

- all 1,692 clock buffers are ``sg13g2_buf_16``: 7.77 mW internal, 2.15 mW pin
  and 1.57 mW wire switching;
- leaf buffers (930) 5.38 mW, root and trunk (571) 3.77 mW, balancing (55)
  1.22 mW, repeaters (103) 0.35 mW, the SRAM branch 0.43 mW, the
  ``s_axil_aclk`` delay buffers 0.14 mW, the 70 clock gates 0.15 mW, the 225
  dummy loads 0.05 mW;
- the deepest path runs through 21 cells; the registers' clock pins add
  4.94 mW of internal power;
- the scan hops add 0.18 mW to the switching of the nets they share with
  function (0.65 mW in all on those nets), over 373 mm of Manhattan distance;
- 1,264 registers change on fewer than one in ten of their clock edges, 538 of
  them on the free clocks, with 2.40 mW of clock-pin internal power.

Trials at the clock-tree stage
------------------------------

Each trial built the tree on run 18's placed database (``do-cts`` in a
folder of its own, 4 threads) and was judged with the placement estimate,
before any route. Power is ``make clock-power``'s with the estimate (its
reading of run 18's own tree, 11.512 mW, is 0.02 mW over the routed figure).
Insertion is flow/post_cts.tcl's mean clock arrival at the ``clk``
flip-flops, slow_1p08V_125C, estimate. t1 and t2 kept post_cts.tcl's
``sg13g2_buf_16`` for its own buffers; t3 and t4 sized them as below.

=====  ==================  ========  =====  ==========  =====  =========  ========  =========
Trial  Buffers (root)      Cluster,  Dummy  Clock net-  Cells  Insertion  Hold      Slack
                           spacing   loads  work (mW)          (ns)       buffers   max / min
=====  ==================  ========  =====  ==========  =====  =========  ========  =========
1.1    inferred: 16 (16)   60, 100   yes    11.512      1987   2.269      66        0.35/0.03
t1     2, 4, 8 (8)         60, 100   yes    6.971       2010   2.603      145       0.33/0.03
t2     2, 4, 8 (8)         100, 150  no     6.332       1509   2.467      69        0.40/0.03
t3     2, 4 (4)            100, 150  no     4.413       1511   3.156      193       0.48/0.03
t4     2, 4, 8 (8)         150, 200  no     5.483       1416   2.268      76        0.43/0.03
=====  ==================  ========  =====  ==========  =====  =========  ========  =========

Buffers are ``sg13g2_buf_N`` drives; cluster diameter and buffer spacing in
um. Slack is the flow's after post_cts.tcl's repair, with its margins.

- t1 showed the size of the buffers alone: 4.5 mW less, the same topology.
  The builder still chose ``_8`` for most leaves.
- t3 left ``_8`` out. It saved another 1.9 mW against t2, but the insertion
  delay grew by 0.7 ns, hold repair needed 193 buffers, and the worst
  clock-pin slew at typ_1p20V_25C read 148.9 ps against sign-off's 150 ps.
  It was left.
- t4 set the cluster diameter from the sink density of the larger gated
  groups and spaced the trunk buffers 200 um: 93 fewer cells than t2 and the
  insertion delay of 1.1. The worst clock-pin slew at typ_1p20V_25C read
  117.1 ps, at an SRAM clock pin. t4 is the tree of release 1.2.

Run 21: the t4 tree, routed and signed off
------------------------------------------

Run 21 built t4's tree in the flow (``make final views``, 6 threads) from run
18's placed database. Global route had no overflow and no setup or hold
repair to do. The routed hold stage (flow/eco_hold.tcl) found one endpoint
at +0.00998 ns at the fast corner, under its 0.01 ns margin, added one buffer
and routed every signal wire again (27 minutes), which left the fast corner's
hold at +0.017 ns. ``make signoff`` then passed every check but one::

    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 7.15e+05, recorded as 7.629e+05 (within 1.53e+04)
            fail power_mw: 17.477, recorded as 23.55 (within 0.471)
            fail setup_slack_ns: 0.60282, recorded as 1.0928 (within 0.189)
    SIGNOFF FAIL monreale_dmc (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

``record`` holds the main figures to runs/signoff.csv, which still held 1.1's;
a change that moves them is recorded with ``signoff run --record``. Every
own check passed. The figures:

- power on the workload 17.477 mW, of which the clock network 5.447 mW (1.1:
  23.550 and 11.492 mW); ``goals`` passed the new 21.2 mW goal;
- worst setup +0.603 ns, hold +0.020 ns fast and +0.146 ns slow (1.1: +1.093,
  +0.024, +0.188); clock skew 0.737 ns against 0.402 ns, port skew 0.420 ns
  against 0.177 ns (sign-off's figures);
- 1,251 tree buffers against 1,604 (runs/read_ports.txt), 42,398 placed cells,
  59.08% utilization after repair, 2.555 m of wire;
- worst clock-pin slew at typ_1p20V_25C 109.1 ps at a register (sign-off's
  ``clock_slew_ps``) and 140.2 ps at an SRAM clock pin (``make clock-power``).

Setup fell because of the SRAM branch. The five worst setup paths were all
reads of the grid SRAM into ``u_axil/u_engine.u_capture_grid`` (+0.603 to
+0.660 ns); in 1.1 they were reads of the same SRAM at +1.093 to +1.176 ns.
The ``sg13g2_buf_4`` chains clocked the SRAMs at 1.384 to 1.537 ns at
slow_1p08V_125C against 0.991 to 1.086 ns in 1.1 (runs/integration_figures.txt
of each run), and the registers that capture the read data kept their
clock. The chains saved 0.25 mW against 1.1's ``sg13g2_buf_16`` and cost the
binding path 0.45 ns of its margin, so run 21 was not released.

Trial t5 is t4 with ``sg13g2_buf_8`` chains to the SRAMs. At the tree stage
it clocks the SRAMs at 1.126 to 1.140 ns (t4: 1.527 to 1.576 ns) for 0.084 mW
more in the SRAM branch (0.273 against 0.189 mW), and its worst clock-pin
slew at typ_1p20V_25C reads 101.4 ps, at a register; hold repair after the
tree needed 70 buffers. That is the tree of release 1.2 (commit 791e30c).

Run 22, a sign-off run with ``--record`` on run 21, and a clean-checkout
``make signoff`` of commit 3a24dea (run 21's design files) were stopped
when t5 was chosen; neither gave a result.

Run 23: the tree of release 1.2
-------------------------------

Run 23 built the tree of commit 791e30c in the working tree (``make final
views``, 6 threads) from the placed database. Hold repair added 70 buffers
after the tree and 8 at global route; global route had no overflow; the
routed hold stage found nothing under 0.01 ns (its own extraction: fast hold
+0.024 ns). The views were committed as 3d75240, and ``signoff run
signoff/monreale_dmc.toml --record`` (20 min 28 s) ended::

    SIGNOFF PASS monreale_dmc: 30 passed; not applicable: frozen, levels, faults, record

and wrote runs/signoff.csv (commit cbcc758). ``make clock-power`` on run 23
(runs/clock_power.txt), in mW, with release 1.1 (run 18) beside it:

=========================  ==============  ==============
Kind                       1.2 (cells)     1.1 (cells)
=========================  ==============  ==============
root and trunk buffers     1.493 (359)     3.768 (571)
repeaters                  0.010 (1)       0.351 (103)
leaf buffers               2.838 (891)     5.378 (930)
balancing buffers          0.723 (56)      1.222 (55)
dummy loads                0 (0)           0.047 (225)
clock gates                0.139 (70)      0.152 (70)
SRAM branch                0.277 (18)      0.434 (18)
s_axil_aclk delay buffers  0.021 (15)      0.140 (15)
fanout splits              0.037 (6)       0 (0)
clock network              5.538 (1,416)   11.492 (1,987)
=========================  ==============  ==============

Of the clock network's 5.538 mW, 2.852 mW is the buffers' internal power
(1.1: 7.768), 1.168 mW pin switching (2.151) and 1.516 mW wire switching
(1.570); the wire is 261.7 mm (267.0). The registers' clock pins take
4.899 mW (4.935), the scan hops add 0.191 mW (0.181), and the worst
clock-pin slew at typ_1p20V_25C is 109.6 ps (118.3). Sign-off's groups:

=====================  ========  ========
Group (mW)             1.2       1.1
=====================  ========  ========
clock                  5.538     11.492
registers              8.011     8.036
combinational logic    2.656     2.657
SRAM macros            1.364     1.365
total                  17.569    23.550
=====================  ========  ========

The clock network is 51.8% below 1.1 (target: at least 20%, 9.2 mW) and the
total 25.4% below (target: at least 10%, 21.2 mW).

Insertion delay (rising arrival from the pin, no derates, sign-off's
parasitics; runs/integration_figures.txt of each release) and its spread,
in ns:

===============  ================  ========================  ========================
Corner           Sinks             1.2 mean (min to max)     1.1 mean (min to max)
===============  ================  ========================  ========================
slow_1p08V_125C  ``clk``           2.084 (1.661 to 2.427)    2.157 (1.934 to 2.337)
                 ``s_axil_aclk``   2.142 (2.120 to 2.186)    2.130 (2.119 to 2.157)
                 SRAM ``A_CLK``    1.106 (1.052 to 1.162)    1.024 (0.991 to 1.086)
typ_1p20V_25C    ``clk``           1.296 (1.036 to 1.501)    1.390 (1.245 to 1.501)
                 ``s_axil_aclk``   1.329 (1.313 to 1.358)    1.358 (1.349 to 1.374)
                 SRAM ``A_CLK``    0.687 (0.655 to 0.723)    0.665 (0.645 to 0.705)
fast_1p32V_m40C  ``clk``           0.856 (0.686 to 0.986)    0.965 (0.851 to 1.041)
                 ``s_axil_aclk``   0.890 (0.878 to 0.908)    0.949 (0.940 to 0.960)
                 SRAM ``A_CLK``    0.452 (0.432 to 0.479)    0.467 (0.453 to 0.496)
===============  ================  ========================  ========================

Spread of the ``clk`` registers: 0.766, 0.465 and 0.300 ns at the slow,
typical and fast corners (1.1: 0.403, 0.256 and 0.190 ns); of the
``s_axil_aclk`` registers 0.066, 0.045 and 0.030 ns (0.038, 0.025, 0.020).
Sign-off's clock skew is 0.761 ns (0.402) and its port skew 0.419 ns (0.177).
The spread grew at the early end: the earliest ``clk`` registers are
clocked 0.27 ns earlier than in 1.1 at the slow corner, the latest 0.09 ns
later. Which branches are early was not traced. The spread fails no check;
hold repair needed 78 buffers against 66.

Against 1.1: setup +1.067 ns (+1.093), hold +0.023 ns fast and +0.137 ns
slow (+0.024, +0.188), shift setup +26.589 ns (+26.423), tree buffers 1,251
(1,604), placed cells 42,391 (42,947), utilization after repair 59.09%
(60.88%), signal wire 2.555 m (2.567 m), static drop 0.056% (0.096%).

Run 24: a clean checkout
------------------------

A clean clone of commit 3d75240, with an empty build folder, ran ``make
views`` (32 min 21 s, the flow on 6 threads): every stage from synthesis,
the routed hold stage (nothing under 0.01 ns) and the views. The routed
database came out equal to run 23's byte for byte, and so did all six
committed views. After ``git pull`` to cbcc758, whose only change is
runs/signoff.csv, ``make signoff`` (28 min 39 s; the flow's stages were
up to date, so it ran sign-off and the own checks) ended::

    SIGNOFF PASS monreale_dmc: 31 passed; not applicable: frozen, levels, faults

and every own check passed. The reports under runs/ (commit 88226c1) are run
24's. ``make ci`` (``.ci/run``) passed in 18 min 6 s on a clean clone of
cbcc758.

Run 25: the release run
-----------------------

On run 24's build, the clean checkout pulled to 88226c1 (run 24's reports
and the records of this page up to run 24) and ran ``signoff run
signoff/monreale_dmc.toml --release`` (10 min 12 s)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS monreale_dmc: 31 passed; not applicable: frozen, levels, faults

with ``release`` true and nothing left out in its report. It notes that the
kit's extra rules were not run, since the block has over 10,000 cells. The
testbench lock (``lock``, 3 of 3) passed in runs 23 to 25.

Not run for release 1.2: RTL clock gating (no RTL change), a trial without
balancing buffers, gate moves or splits, clock layer settings, a coarser
scan step, and a rebuild of tag release-1.1.
