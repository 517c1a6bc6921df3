Integration notes
=================

Monreale-DMC is delivered as one hard block, ``monreale_dmc``, for the
IHP SG13G2 kit. The timing controller places four copies, one per
960-column quarter of the panel. This page gives what the chip must provide
around each copy and what it can expect from it. The ports, registers and
tables are specified in doc/interface.rst.

Views
-----

``make views`` builds the hand-off views from the routed database into
build/views/. The abstract, the two timing models, the three hand-off SDCs
and the scan chain file are also committed under views/, and every whole
sign-off run compares them with the ones that it has just built (Liberty
within 1%). The layout, the netlist and the parasitics are built only.

================================  ==========================================  ==========
View                              Content                                     Committed
================================  ==========================================  ==========
``monreale_dmc.gds``              layout with fill, no TopMetal2 shape        no
``monreale_dmc.lef``              abstract with pins and obstructions         yes
``monreale_dmc_slow.lib``         timing model of mode ``func``,              yes
                                  slow_1p08V_125C
``monreale_dmc_fast.lib``         timing model of mode ``func``,              yes
                                  fast_1p32V_m40C
``monreale_dmc.v``                netlist with the scan chains                no
``monreale_dmc_slow.spef``        parasitics, maximum RC, fill grounded       no
``monreale_dmc_fast.spef``        parasitics, minimum RC, without fill        no
``monreale_dmc_func.sdc``         functional constraints                      yes
``monreale_dmc_shift.sdc``        scan shift constraints                      yes
``monreale_dmc_capture.sdc``      scan capture constraints                    yes
``monreale_dmc_scan_chains.txt``  scan chain order, traced in the layout      yes
================================  ==========================================  ==========

Release 1.1 keeps the outline and every signal pin of release 1.0 at the
same position, layer and size (flow/pins.tcl, ``make pin-lock``), so routes
that a chip made to 1.0 still land. Its abstract differs from 1.0's by the
clearance cut around each signal pin in the obstructions, described below.
The timing models, the hand-off SDCs and the scan chain order are new.
Releases 1.2, 1.3 and 1.4 keep the abstract of release 1.1 unchanged, byte
for byte. Release 1.2 rebuilt the clock tree for power and release 1.3
rebalanced it and added spare cells, so the timing models, the hand-off SDCs
and the scan chain order are rebuilt. Release 1.4 changes only the metal
layers (Revision 2, below). Release 1.5 changes two nets' worth of metal for
the capture fix and adds the capture SDC (Release 1.5, below), and the clock
insertion delays and the power below are its own.

Timing models
~~~~~~~~~~~~~

Both timing models cover mode ``func`` only. Each is written in an OpenROAD
session with only its own corner loaded, from the functional constraints
without port drivers, so that the fast model keeps the fast clock-to-output
delays. No model of mode ``shift`` or ``capture`` is delivered. In test,
time the ports either against the budgets of the test SDCs (every input,
the resets included in capture, within 10 ns after the mean clock arrival,
every output 10 ns before the next, at 40 ns), or flat with the netlist, the
parasitics and ``monreale_dmc_shift.sdc`` or ``monreale_dmc_capture.sdc``.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's own constraints (constraints/) source a helper of the
sign-off tool and read settings from the flow, so they are not shipped. The
hand-off SDCs are written by OpenSTA's ``write_sdc`` on the routed database
after the project's constraints are read with the clock tree built and
``scan_en`` held low in ``func``. They carry clocks, uncertainties, OCV
derates, case analysis, drivers, loads and port delays as plain values,
and name only ports, clocks and two register clock pins. Port delays refer
to the clock pin of the register nearest the mean clock arrival at
slow_1p08V_125C (``-reference_pin``). Turn on recovery, removal and
clock-gating checks in your timer, since those are timer settings and not
SDC.

``make sdc-readback`` reads each hand-off SDC in a fresh session with only
the hand-off netlist, one SPEF and the cell and SRAM Liberty, at the slow
and fast corners, once with the views' parasitics and once with sign-off's.
A warning while the SDC is read fails the check. Every object matched. At
the slow corner the worst slacks agree with sign-off within 1 ps, and at
the fast corner within 8.8 ps, setup and hold, in every mode. Sign-off refers port budgets
at the fast corner to the register nearest that corner's mean arrival, and
the hand-off SDCs to the slow corner's, so port setup and hold there can
differ; the block has more than 3.8 ns of setup slack at that corner. (In
release 1.1 port setup at the fast corner differed by up to 31 ps.) Figures
of run 44 (release 1.5), in ns, with the views' parasitics:

=======  ============  ===============  ===========  ===========
Mode     Check         Corner           Hand-off     Sign-off
=======  ============  ===============  ===========  ===========
func     setup         slow_1p08V_125C  +0.940535    +0.940535
func     hold          fast_1p32V_m40C  +0.030685    +0.033481
shift    setup         slow_1p08V_125C  +26.883398   +26.883399
shift    hold          fast_1p32V_m40C  +0.030685    +0.033480
capture  setup         slow_1p08V_125C  +23.437615   +23.437616
capture  hold          fast_1p32V_m40C  +0.030685    +0.033481
=======  ============  ===============  ===========  ===========

Abstract
~~~~~~~~

``VDD`` (USE POWER) and ``VSS`` (USE GROUND) are pins whose shapes are the
18 and 19 TopMetal1 straps of the block's grid. The TopMetal1 obstruction is
cut back by 1.64 um around every strap, so the chip can drop its vias on
them, and nothing is drawn on TopMetal2. Metal1 to Metal5 are obstructed
over the whole block, except that each signal pin is cut out of the
obstruction of its own layer with that layer's spacing (0.21 um on Metal2 to
Metal4), so that a router can reach it without a spacing error. Every signal
pin lies on the die edge, on the layer of the layout. ``make check-abstract``
checks this against the routed database.

``make chip-pin-route`` places the abstract in a die of 2400 x 2000 um, puts a
chip pin on the facing die edge for each of the 270 signal pins, and routes
them with the chip's global and detailed router. It fails on an unrouted
net, a pin-access message, a pin closer to an obstruction than its layer's
spacing, or a DRC marker. The router itself does not flag a pin that lies
under the obstruction of its own layer, which is why the script measures
that clearance.

``make integrator-rails`` places the abstract in a die of 2400 x 2000 um,
runs TopMetal2 rails of 10 um across it as described under Power, and
counts the vias that pdngen lands on the block's pins: 126 on ``VDD`` and
133 on ``VSS``, one at each crossing, the same points that feed sign-off's
drop analysis.

What the views rest on
~~~~~~~~~~~~~~~~~~~~~~

* The standard-cell Liberty is the kit's own, sg13g2_stdcell revision 0.1.4,
  for the flow, sign-off and both timing models, and each model's first line
  names it. Time the block with that revision. Against revision 0.1.3, the
  copy installed with the flow, the setup, hold and delay tables of every
  cell that the block uses are the same or within 0.7%. Revision 0.1.4 adds
  a range to each input pin's capacitance (``SCD`` -13% to +10% at
  fast_1p32V_m40C, buffer and clock-gate clock inputs up to 15%), which the
  timer applies early and late. On the layout of release 1.0 that took the
  worst scan hop from +24 ps to -16 ps at fast_1p32V_m40C (runs/lib_revisions.txt,
  ``make lib-revisions``).
* The SRAMs have no -40 C view, so their fast_1p32V_m55C view stands in
  for fast_1p32V_m40C in the fast model, as in sign-off.
* The 512x64 SRAM Liberty installed with the flow gives the ``max_capacitance``
  of ``A_DOUT`` as the string "6.4e-14" in a library whose unit is 1 pF.
  Sign-off reads it as 0.064 pF, which is the value in the kit's copy.
  Use the kit's copy.
* The kit's extraction rules are nominal, so the slow and fast parasitics
  take their capacitance times 1.12 and 0.88, as the sign-off timing does.
* The GDS holds the block's fill (Fill, below), and the timing models and
  the slow parasitics count it as grounded metal, an upper bound on every
  net's capacitance. The fast views leave the fill out, the lower bound. The
  hand-off SDCs take their reference registers at the mean clock arrival of
  the slow views, so with the fill grounded. Timed without fill, their port
  slack at the slow corner moves by up to 12.3 ps against sign-off's (run
  68, the 120 MHz grade; 5.4 ps at 106 MHz).

Clocks
------

``clk`` runs at 106 MHz (9.43 ns). ``s_axil_aclk`` runs at 53 MHz and must be
divided from the same source, so that every rising edge of ``s_axil_aclk``
arrives with a rising edge of ``clk``. The block times every path between the
two domains as a path between related clocks and has no synchronizer on
them. The skew between the two clock pins must stay within 100 ps at every
corner, in function and in test. The block's constraints carry this allowance as inter-clock
uncertainty on top of 280 ps (setup) and 50 ps (hold).

Both clock pins are on the north edge. Both clocks must run while either
reset is asserted. The two trees are built to the same insertion delay, and
the SRAM clock pins hang on a branch of their own that clocks them about
1.0 ns earlier than the registers at the slow corner. The insertion delays
below are the rising arrivals from each clock pin, without OCV derates, on
the routed block of release 1.5 with sign-off's parasitics (run 44, ``make
integration-figures``, runs/integration_figures.txt).

=================  ===============  ==========================  =============
Corner             Sinks            Insertion delay (ns)        Mean (ns)
=================  ===============  ==========================  =============
slow_1p08V_125C    ``clk``          1.943 to 2.287              2.081
                   ``s_axil_aclk``  2.126 to 2.190              2.145
                   SRAM ``A_CLK``   0.997 to 1.196              1.109
typ_1p20V_25C      ``clk``          1.190 to 1.421              1.292
                   ``s_axil_aclk``  1.317 to 1.362              1.332
                   SRAM ``A_CLK``   0.623 to 0.744              0.691
fast_1p32V_m40C    ``clk``          0.779 to 0.937              0.850
                   ``s_axil_aclk``  0.880 to 0.914              0.892
                   SRAM ``A_CLK``   0.412 to 0.490              0.455
=================  ===============  ==========================  =============

The ``clk`` row counts 4,459 register clock pins (45 of them spare
flip-flops), the ``s_axil_aclk`` row 183 (3 spare) and the SRAM row six.

Resets
------

``rst_n`` and ``s_axil_aresetn`` are asynchronous, active low, and are
synchronized inside the block on both edges. Each must be held low for at
least 4 cycles of its own clock. The block is usable from the third rising
edge after release. In function the chip must keep each reset pin within
4 ns of routing delay from its source to the pin's synchronizer, which the
block's constraints bound. Each pin also clears the valid outputs of its port
directly (``s_axil_bvalid`` and ``s_axil_rvalid``, or ``m_axis_tvalid``,
``m_axis_tuser`` and ``m_axis_tlast``), so these fall soon after the pin and
stay low until the logic works again. That fall is asynchronous to both
clocks. The timer leaves paths through a clear untimed, so the timing models
hold no arc from a reset pin to these outputs. In test mode the synchronizers are bypassed, and the
tester drives both pins as data inputs (Scan).

Video timing
------------

Pixel beats must leave at least 48 cycles of ``clk`` without
``s_axis_tvalid`` between the last beat of a line and the first beat of the
next. The output follows the input exactly 12 cycles later, so the
source-driver formatter can count on a fixed latency. There is no
back-pressure on either stream.

Pins and budgets
----------------

=========================  ======  ===========================================
Group                      Edge    Budget outside the block
=========================  ======  ===========================================
``s_axis_*``               west    arrives 3.8 ns after ``clk``
``m_axis_*``               east    must leave 4.7 ns before the next ``clk``
``s_axil_*``               north   9.4 ns in and out, on ``s_axil_aclk``
clocks, resets, scan       north
=========================  ======  ===========================================

Budgets count from the mean arrival of the clock at the block's port
registers. Each input is driven as by ``sg13g2_buf_4`` and each output
drives 20 fF.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
TopMetal1 straps of its grid, which run north to south. The block draws
nothing on TopMetal2, which belongs to the chip. The static drop analysis
assumes that the chip's TopMetal2 rails run east to west over the block with
a ``VDD`` rail every 200 um from the die's lower edge and a ``VSS`` rail
halfway between, and that every crossing of a rail with a strap of its net
is a via to the block. The 3% per rail is the block's own share of the drop.
The drop of the chip's TopMetal2 rails is the chip's budget.

The chip's TopMetal2 lines over the block must keep the kit's wide-metal
spacing (TM2.bR): 5 um between two lines where one of them is wider than
5 um and they run side by side for more than 50 um.

On the bench's ``workload`` run (two pixels every cycle, 212.09 Mpixel/s),
the block draws 18.2 mW at typ_1p20V_25C. Sign-off computes it from the
toggle counts of that run on the routed netlist, simulated without cell
delays, so glitch power is left out. Leakage needs no activity and is given
at every corner (``make integration-figures``). Figures of run 44 (release
1.5), the same as release 1.4 to 0.001 mW; release 1.2 drew 17.57 mW and release
1.1 23.55 mW, 11.49 mW of it in the clock tree, whose buffers release 1.2
sizes for power (doc/plan.rst, Clocking).

==========================  ===========
Group (typ_1p20V_25C)       Power (mW)
==========================  ===========
clock tree                  5.97
registers                   8.22
combinational logic         2.65
SRAM macros                 1.36
total                       18.21
==========================  ===========

====================  ===============  =============  ===============
Leakage (uW)          slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
====================  ===============  =============  ===============
registers             15.1             3.30           7.08
combinational logic   23.4             5.34           11.9
clock tree            5.33             1.02           1.93
SRAM macros           15.7             2.38           5.64
total                 59.5             12.0           26.6
====================  ===============  =============  ===============

Revision 2
----------

Release 1.4 is revision 2 of the block: ``ID[7:0]`` reads 0x02, and
``STATUS[5]`` is the new RW1C bit ``SHORT_LINE``, set by a line of fewer than
480 beats while lines are counted (doc/interface.rst). Nothing else at the
ports changes. Revision 2 is made in the metal layers of release 1.3, on 12
of its spare cells (doc/plan.rst, Revision 2). Every layer below Metal1 is
unchanged, and so are TopVia1 and TopMetal1, which carry the block's grid
with Metal5 (runs/mask_diff.txt of release 1.4; since release 1.5 that report
compares the base with release 1.5):

==========================  ============  ===========
Layer                       XOR (um2)     Polygons
==========================  ============  ===========
Metal1                      2.9           23
Via1                        1.8           53
Metal2                      170.0         214
Via2                        7.9           220
Metal3                      688.0         141
Via3                        2.4           67
Metal4                      159.1         38
Via4                        0.2           6
Metal5                      125.3         3
==========================  ============  ===========

Metal5 changes on two signal nets only, and none of its straps. Take these
views of release 1.4 again: the GDS, the netlist, the SPEF, both timing
models (the clock pin's capacitance moves by 0.2 fF and some arcs by up to
0.2 ps) and the hand-off SDCs, whose reference registers were chosen again.
The scan chain file changes in chain 4, which takes the used spare flip-flop
and grows from 630 to 631 flip-flops. The abstract is the same, byte for
byte, and so are the pins and the outline.

Release 1.5
-----------

Release 1.5 adds mode ``capture`` to the block's timing and to its hand-off
SDCs, and keeps revision 2's function. The first capture timing of release
1.4's layout missed hold by 16 ps at the first stages of both reset
synchronizers, so two spare buffers now delay each reset pin's branch to its
synchronizer (doc/plan.rst, Capture fix). The change is in the metal layers
of release 1.4 (runs/mask_diff_capture.txt):

==========================  ============  ===========
Layer                       XOR (um2)     Polygons
==========================  ============  ===========
Metal1                      0.01          1
Via1                        0.35          11
Metal2                      140.1         57
Via2                        2.0           58
Metal3                      71.0          28
Via3                        0.07          2
Metal4                      29.7          1
==========================  ============  ===========

Via4, Metal5, TopVia1, TopMetal1 and every layer below Metal1 are as in
release 1.4. Take these views of release 1.5 again: the GDS, the netlist, the
SPEF, both timing models and the new ``monreale_dmc_capture.sdc``. In the
models the setup arcs of ``rst_n`` and ``s_axil_aresetn`` rise by up to
0.62 ns at slow_1p08V_125C and 0.20 ns at fast_1p32V_m40C, since each pin now
reaches its synchronizer through a spare buffer 240 um away. The abstract, the
functional and shift SDCs and the scan chain file are the same, byte for
byte.

Spare cells
-----------

The block carries 816 spare cells in 24 clusters among its flip-flops, for
changes in metal only (doc/plan.rst, Spare cells; runs/spares.txt).
Revision 2 uses 12 of them: 11 gates and one flip-flop in clusters 10 and 15.
The other inputs are tied, their outputs open, and the unused gates and tie
cells are ``dont_touch``. The 48 spare flip-flops are clocked by the trees
(45 on ``clk``, 3 on ``s_axil_aclk``). The 47 unused ones stand outside the
scan chains. Such a change alters the block's GDS, netlist, SPEF and timing
models in the metal layers only, and its abstract and pins stay as they are.

Scan
----

The block has full scan with eight chains. Chains 0 to 6 hold the ``clk``
flip-flops and chain 7 the ``s_axil_aclk`` flip-flops, from ``scan_in[n]``
to ``scan_out[n]``. Shift runs at 25 MHz on both clock pins with
``scan_en`` and ``test_mode`` high. ``test_mode`` also bypasses both reset
synchronizers, so the tester drives the resets directly.

======  =================  ===========  ==============
Chain   Clock              Length       Ports
======  =================  ===========  ==============
0 to 6  ``clk``            630 or 631   ``scan_in[n]``, ``scan_out[n]``
7       ``s_axil_aclk``    180          ``scan_in[7]``, ``scan_out[7]``
======  =================  ===========  ==============

Chains 0 and 2 hold 630 flip-flops and chains 1, 3, 4, 5 and 6 hold 631,
4,595 in all. Chain 4 holds the spare flip-flop of revision 2 at position 46,
after ``u_sequencer/shift_copy[11]``. No chain inverts and none holds a lockup latch. Each chain
takes its clock groups (the flip-flops behind one clock gate, or on a clock
pin directly) one after another, from the latest clock arrival to the
earliest, so the order is not the order of placement. The order of
each chain, from ``scan_in`` to ``scan_out``, is in
``monreale_dmc_scan_chains.txt``. It is traced through the scan data pins
of the layout and matches the stitch.

Capture
~~~~~~~

A stuck-at pattern is loaded with ``scan_en`` high, captured by one pulse
on both clock pins with ``scan_en`` low, and unloaded while the next pattern
loads (doc/interface.rst, Test). In test the chip must drive the block's
pins as follows:

=========================  =====================  ===========================
Pin                        Load and unload        Capture cycle
=========================  =====================  ===========================
``test_mode``              1                      1
``scan_en``                1                      0
``clk``, ``s_axil_aclk``   one pulse a cycle      one pulse, both pins
``rst_n``,                 1                      as the pattern gives
``s_axil_aresetn``
other inputs               held                   as the pattern gives
=========================  =====================  ===========================

Both clock pins pulse in every cycle with the same 40 ns waveform, within
100 ps of each other. ``test_mode`` changes only while both clocks are
stopped low. Every input, ``scan_en`` and both resets included, must change
between 0 and 10 ns after the mean clock arrival at the registers (Clocks),
and every output is strobed 10 ns before the next arrival. In capture the
resets are data inputs, so the chip's route from the tester to each reset pin
must meet that window with its hold. To time capture at chip level, read the
netlist, the parasitics and ``monreale_dmc_capture.sdc``, or hold the chip's
test paths to the same budgets. The SRAM read data are unknown in the capture
cycle, and load and unload overwrite the tables, which must be loaded again
after a test.

120 MHz grade
-------------

The 120 MHz grade is the same block, revision 3, laid out again for a core
clock of 8.333 ns. Its abstract has every pin of release 1.5's at the same
name, layer, shape and position, and the same size and obstructions, so a
chip can place either grade in the same site with the same routes (``make
grade-pin-compare``). Its views are built by ``make grade-views`` into
build/views_120/, and the abstract, the two timing models, the three hand-off
SDCs and the scan chain file are committed under views/grade_120/ and
compared by the grade's sign-off. The netlist, the timing models, the
parasitics and the scan chain order are the grade's own. A chip must use the
set that belongs to the layout that it places.

``clk`` runs at 120 MHz (8.333 ns), and ``s_axil_aclk`` at half that rate.
Its period is exactly twice the core period, 16.666 ns, because the chip
divides it from the same source. Scan shift and capture stay at 25 MHz, and
the test procedure, the budgets, the resets and the supplies are those of
release 1.5. Insertion delays are the rising arrivals from each clock pin
without OCV derates, with sign-off's parasitics (run 47, ``make
grade-integration-figures``, runs/grade_120/integration_figures.txt):

=================  ===============  ==========================  =============
Corner             Sinks            Insertion delay (ns)        Mean (ns)
=================  ===============  ==========================  =============
slow_1p08V_125C    ``clk``          2.065 to 2.420              2.199
                   ``s_axil_aclk``  2.197 to 2.256              2.220
                   SRAM ``A_CLK``   0.949 to 1.210              1.070
typ_1p20V_25C      ``clk``          1.278 to 1.496              1.360
                   ``s_axil_aclk``  1.363 to 1.402              1.379
                   SRAM ``A_CLK``   0.586 to 0.748              0.662
fast_1p32V_m40C    ``clk``          0.832 to 0.980              0.890
                   ``s_axil_aclk``  0.911 to 0.940              0.926
                   SRAM ``A_CLK``   0.378 to 0.486              0.429
=================  ===============  ==========================  =============

On the bench's ``workload`` run at 8.333 ns (240.01 Mpixel/s) the grade
draws 20.96 mW at typ_1p20V_25C (run 47):

==========================  ===========
Group (typ_1p20V_25C)       Power (mW)
==========================  ===========
clock tree                  7.10
registers                   9.35
combinational logic         2.97
SRAM macros                 1.54
total                       20.96
==========================  ===========

Leakage is 60.3 uW at slow_1p08V_125C, 12.2 uW at typ_1p20V_25C and
26.8 uW at fast_1p32V_m40C. The static drop is 0.069% on ``VSS`` with the
feed points of release 1.5.

Fill
----

Release 1.7 hands off both layouts with fill, drawn by ``make fill`` and
``make grade-fill`` into the GDS alone. The database, the DEF, the netlist
and the abstract are those of releases 1.5 and 1.6, and each abstract is
still equal to its release's pin for pin. Every fill shape is a rectangle on
the filler datatype 22 of its layer, flat in the top cell ``monreale_dmc``:

==============  ==============  ============================================
Layer           GDS             Fill
==============  ==============  ============================================
Activ           1/22            tiles of 1 to 5 um, outside every cell
GatPoly         5/22            none, since Activ takes the free area
Metal1..Metal5  8, 10, 30, 50,  tiles of 1 to 5 um, 0.42 um from drawn
                67/22           metal and from each other
TopMetal1       126/22          tiles of 5 to 10 um, 3 um apart and from
                                drawn TopMetal1
TopMetal2       134/22          none
==============  ==============  ============================================

The block keeps these areas clear of fill:

* a frame of 2 um inside the die edge on the metal layers, and 1 um on
  Activ,
* 5 um around each signal pin on its layer,
* the strip south of y = 10.71 um, where the abstract has no obstruction,
  and 0.42 um (3 um on TopMetal1) inside every obstruction edge, so that a
  chip wire that keeps its spacing to the abstract keeps it to the fill,
* Metal1 to Metal4 over the SRAMs and 2 um around them, and 2 um around
  their pins on Metal5 and TopMetal1.

Near clock nets, SRAM read nets, the nets of the worst setup paths and the
clock-gate enables, the fill keeps further away (doc/plan.rst, Fill).

The chip's own fill must leave the block's outline free on Activ, GatPoly,
Metal1 to Metal5 and TopMetal1, because tiles merged with the block's would
break the kit's filler width and spacing. A density window of the chip that
covers the block sees the block's own figures, which meet every density rule
of the kit inside the block except TM2.c. The block draws no TopMetal2, so
the chip must bring its TopMetal2 over the block's area to between 25% and
70%, the kit's TM2.c and TM2.d. Fill floats, so a chip extractor that models
floating fill will find each net's capacitance between the fast and slow
views' figures.
