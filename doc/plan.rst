Monreale-DMC plan
=================

Monreale-DMC corrects line mura and data-line gain errors for one 960-column
quarter of a 3840x2160, 60 Hz LCD panel. The timing controller carries four
copies. The block is hardened flat in IHP SG13G2 as ``monreale_dmc`` on a
106 MHz core clock, with six SRAM macros and 43,237 placed cells, 816 of them
spare cells. What
is seen at the ports and registers is specified in doc/interface.rst. This
page gives the structure, the clocking, the floorplan and the budgets behind
it.

Units
-----

==========================  ========================================  ==========================================
Instance                    Module                                    Work
==========================  ========================================  ==========================================
``u_lane0``, ``u_lane1``    ``dmc_lane``                              one pixel per cycle, 12 register stages
``u_regfile``               ``dmc_grid_regfile``                      32-entry grid rows, 8 read ports,
                                                                      1 write port
``u_sequencer``             ``dmc_line_sequencer``                    beat and line count, frame copies of the
                                                                      control registers, row and grid loads
``u_axil``                  ``dmc_axil_port``                         AXI4-Lite slave, control and status
                                                                      registers, table engine, column staging
``u_row0`` .. ``u_row2``,   ``dmc_sram_1024x32``                      row and grid tables
``u_grid``
``u_col0``, ``u_col1``      ``dmc_sram_512x64``                       column tables, one per lane
``u_core_reset``,           ``dmc_reset_sync``                        two-stage reset synchronizers with the
``u_reg_reset``                                                       ``test_mode`` bypass
(in the units)              ``dmc_clock_gate``                        wrapper around ``sg13g2_slgcp_1``
==========================  ========================================  ==========================================

Lane 0 takes pixel 0 (even columns) and lane 1 pixel 1 (odd columns). Only
lane 0 carries the valid, TUSER and TLAST pipeline to the output pins, and
lane 1 ties those outputs low.

The register file holds ``KNOTS`` x GW bits an entry, which is 24 bits at
``KNOTS`` 3 and 4 and 20 bits at ``KNOTS`` = 5, the value that the block is
built with. Grid bits 23:20 have no reader at ``KNOTS`` = 5, so no flip-flop
holds them.

Size
~~~~

The first estimate of about 31,000 placed cells, with 11,000 cells a lane,
did not hold and is replaced by the size measured in sign-off run 7.

===================  ============  ===============
Unit                 Placed cells  Synthesized
===================  ============  ===============
``u_lane0``          14,984        15,230
``u_lane1``          15,169        15,545
``u_regfile``        3,528         2,864
``u_sequencer``      1,521         1,460
``u_axil``           1,846         1,799
top level            6,198         181
total                43,246        37,079
===================  ============  ===============

Release 1.1 (run 18) places 42,947 cells. It needs 66 hold buffers against
run 7's 847, and adds 588 buffers that split nets longer than 500 um.
Release 1.2 (run 23) places 42,391: its clock tree has 571 cells fewer and
hold repair 12 buffers more (Clocking). Release 1.3 (run 28) places 43,237,
of which 816 are spare cells (Spare cells); its tree is balanced with 19
buffers, and hold repair needs 66 buffers.

The top level holds the clock tree, the repair and hold buffers named
outside the units, ties and the reset synchronizers. Lane 0 breaks down by
function as follows (``make lane-cells``, runs/lane_cells.txt). Each logic
cell is counted with the register whose data cone holds it.

===================================================  ======  ==========
Function in ``u_lane0``                              Cells   Area (um2)
===================================================  ======  ==========
R4 profile products (five, 6 x 8 bits)               1,448   14,444
R4 vertical grid blends (ten)                        1,706   17,228
R5 horizontal grid blends (five)                     2,608   23,148
R8 step x fraction products (three, 14 x 10 bits)    2,439   23,729
R10 correction x gain products (three, 13 x 9 bits)  1,877   18,220
R6, R9 and R11 adders with rounding and saturation   701     7,082
R4 knot search, R7 knot select and step              1,411   12,347
line knot positions, R5 fraction shift               451     4,311
control, gain zeroing, addresses, gate enables       174     1,207
flip-flops (scan)                                    1,548   98,304
clock gates                                          14      432
tie cells                                            333     2,417
repair buffers                                       269     1,952
clock tree buffers                                   5       227
total                                                14,984  225,047
===================================================  ======  ==========

The multipliers and blends take 10,078 cells, two thirds of the lane. The
library has no adder cell, so each partial-product bit costs about six
gates of XOR, NAND, NOR and AOI logic, and the lane holds 1,586 such bits.
The synthesized lane is already 15,230 cells, so scan, ties and repair do
not explain the difference from 11,000. An 11,000-cell lane would leave the
arithmetic about 60% of the cells that it needs.

Pipeline
--------

A beat on ``s_axis_*`` in cycle *t* is held by register stage R\ *n* in
cycle *t* + *n*, and R12 drives ``m_axis_*``.

========  =======================================================  ==================================
Stage     Holds                                                    Logic in front of it
========  =======================================================  ==================================
R1        beat, valid, TUSER, TLAST, beat index                    input buffers, beat count
R2        4 node indices per lane (in the register file), column   node and column address,
          address (latched in the macro), line values              line-value bypass
R3        column word (capture row at the macro pins), data of 4   SRAM access, 32-to-1 read
          nodes, knot positions of the line                        multiplexers, knot adders
R4        R[k] x P[k], vertical grid blend, knot interval and      multipliers, knot search
          fraction of 3 subpixels
R5        horizontal grid blend, fraction scaled to 9 bits         multipliers, shifter
R6        C[k]                                                     adders, rounding
R7        C at the lower knot and the step to the next one         ``KNOTS``-to-1 select, subtract
R8        step x fraction                                          multiplier
R9        interpolated correction                                  adder, rounding
R10       correction x gain                                        multiplier
R11       *v* + correction, saturated                              adder, rounding, saturation
R12       output register beside the east pins                     transport
========  =======================================================  ==================================

The knot search sits in front of R4 rather than R2, because the knot
positions of a line need an adder chain of ``KNOTS`` - 1 steps from the
line values, and the compare, select and subtract would not fit behind it
in one cycle. A fraction of an interval of 2^s codes is scaled up by 9 - s
bits, so that the interpolation always rounds by 9 bits and needs no barrel
shifter. The result is exact for every s from 0 to 9.

Stage data registers are clock-gated by the valid bit of the stage in front,
so they hold while no beat passes. Valid, TUSER and TLAST are reset and
loaded in every cycle.

Internal interfaces
-------------------

Line values
~~~~~~~~~~~

In a cycle in which R1 holds a valid beat that starts a line (TUSER high, or
the previous beat had TLAST high), the sequencer drives the values of that
line, and both lanes latch them at the end of that cycle. No value changes
under a line in flight.

===================  =====================  ==========================================================
Signal               Width                  Meaning
===================  =====================  ==========================================================
``line_go``          1                      correct this line (``ENABLE``, locked, ready, line < 3072)
``line_row``         ``KNOTS`` x RW         row word fields R[k] of the line
``line_wy``          6                      *y* & 63
``line_slot``        1                      register file slot that holds node row *r*; row *r* + 1
                                            is in the other slot
``frame_gray0``      10                     g[0] of the current frame
``frame_shift``      4 x (``KNOTS`` - 1)    s[k] of the current frame
===================  =====================  ==========================================================

For a TUSER beat, ``line_go`` and the frame values already use the copy taken
at that beat.

Register file
~~~~~~~~~~~~~

Entry {slot, *j*} holds node (*r*, *j*) of the node row in that slot. Read
port *p* has its own 5-bit index register, loaded at the R2 edge from
``rd_index[p]``, and its own data register, loaded at the R3 edge
with the entry that the index names. Lane *L* uses ports 4 *L* to 4 *L* + 3
for (*r*, *j*), (*r*, *j* + 1), (*r* + 1, *j*), (*r* + 1, *j* + 1), and
``rd_enable[L]`` loads that lane's index and data registers. The single
write port (``wr_enable``, ``wr_index``, ``wr_data``) writes at the clock
edge. A read and a write of the same entry in one cycle return the old value.
The ports are kept apart on purpose, so that each lane's 96 read bits come
from multiplexers on its own side of the file.

SRAM wrappers
~~~~~~~~~~~~~

Each wrapper ties ``A_DLY`` high and the BIST pins off, and muxes two users
onto the single port.

================  ==========================================================
Signal            Meaning
================  ==========================================================
``pri_hold``      the primary user (a lane, or the sequencer) owns the macro
``pri_read``      primary read of ``pri_addr`` at this edge
``sec_enable``    the table engine asks for the macro
``sec_write``     the engine's access is a write of ``sec_wdata`` under
                  ``sec_mask`` (1 writes the bit)
``sec_grant``     ``sec_enable`` and not ``pri_hold``: the macro performs the
                  engine's access at this edge
``rdata``         ``A_DOUT``, one cycle after a read
================  ==========================================================

A lane holds its column macro in every cycle in which R1 holds a valid beat.
The sequencer holds all four row and grid macros for the whole of a load.

Table engine
~~~~~~~~~~~~

The engine is the core-domain part of ``u_axil``. It drives one set of
address, data and mask signals to the six wrappers, with one enable for each,
and keeps its request up until granted, for at most 1,024 cycles. A row or
grid write is also announced to the sequencer in the cycle of its grant
(``snoop_*``), and the sequencer updates the copy that it holds: the
next-line row word, if it is for the written line, and the register file
entry {slot, *j*} of every slot whose tag is node row *r*. The sequencer
holds the row and grid macros for the whole of a load, so a snoop never meets
a load.

Crossing between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axil_aclk`` is ``clk`` divided by two, so every path between the domains
is timed, and none needs a synchronizer. A register-domain signal is stable
for two core cycles. The core acts on a request only when a core flip-flop
sees its tag change, and a completion is a tag that the core holds until the
register domain has taken it:

* ``req_tag`` (register domain) toggles with each table request, whose
  fields stay stable while it is pending.
* ``seen_tag`` (core) takes ``req_tag`` when the engine takes the request.
* ``done_tag``, ``done_resp`` and ``done_rdata`` (core) answer it. The
  request is complete when ``done_tag`` equals ``req_tag``.

While the core is in reset, or the core sees the register domain in reset,
``seen_tag`` and ``done_tag`` follow ``req_tag``, so a waiting request is
answered SLVERR or dropped, and no stale request is taken later. A write
granted at the same edge at which the core reset takes effect is answered
OKAY. The write-1-to-clear of ``STATUS`` uses the same rule with its own tag,
so each write clears once.

Resets
~~~~~~

Each reset is synchronized on both edges by two flip-flops on its own clock,
and the logic takes it synchronously. A flip-flop that drives a macro pin or
the other domain therefore changes only at a clock edge, also when a reset
asserts, and never inside the macro's or the other domain's setup window. In
``test_mode`` the synchronizer is bypassed.

Five flip-flops also take their pin at an asynchronous clear (``RESET_B``),
because AXI and AXI4-Stream require VALID to be low during a reset (AMBA AXI
Protocol Specification, Clock and reset, and AMBA AXI4-Stream Protocol
Specification, Reset). They are ``s_axil_bvalid`` and ``s_axil_rvalid``,
cleared by ``s_axil_aresetn``, and lane 0's output registers of
``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast``, cleared by
``rst_n``. They drive output pins. BVALID and RVALID also feed the slave's
idle flag, which their fall can leave either way until the register reset
sets it at the third edge. The flag starts nothing meanwhile, because the
master holds AWVALID, WVALID and ARVALID low during its reset. The five keep
the synchronized reset as well. At the first two edges after a pin rises
that reset still holds them, and they load 0 whether the clear releases
before or after the edge. The release therefore needs no timing against the
clock. In ``func`` the route from each pin to these clears is bounded at
4 ns, like the route to its synchronizer (constraints/func.sdc, Resets).

Clocks and modes
----------------

==================  ====================  ===================  ==================  ==================
SDC clock           Source                Mode ``func``        Mode ``shift``      Mode ``capture``
==================  ====================  ===================  ==================  ==================
``clk``             port ``clk``          9.43 ns (106 MHz)    40 ns (25 MHz)      40 ns (25 MHz)
``s_axil_aclk``     port ``s_axil_aclk``  18.86 ns (53 MHz)    40 ns (25 MHz)      40 ns (25 MHz)
==================  ====================  ===================  ==================  ==================

The chip divides ``s_axil_aclk`` from the source of ``clk``, and every rising
edge of ``s_axil_aclk`` meets a rising edge of ``clk`` at the block's pins.
Both clocks are timed together as related clocks. The skew that the chip may
leave between the two pins is carried as inter-clock uncertainty on top of
280 ps (setup) and 50 ps (hold), and doc/integration.rst states it.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` holds
both at 1, and the tester drives both clock pins at 25 MHz. Mode ``capture``
holds ``test_mode`` at 1 and ``scan_en`` at 0 and times the capture cycle of
the test procedure (doc/interface.rst, Test): both clock pins pulse once
together at 25 MHz, every input, both resets included, changes within 10 ns
after the rising edge, and every output is strobed 10 ns before the next.
The capture cycle is the functional logic clocked at 40 ns, with three
differences from ``func``:

- The resets come from the pins through the ``test_mode`` bypass, so the
  reset nets are data paths from two ports to the data pins of every
  flip-flop with a reset and to the synchronizers' first stages, with setup
  and hold. They also reach the asynchronous clears of the five valid
  flip-flops (Resets), whose release is timed by recovery and removal from
  the input window.
- The clock gates run on their functional enables, as in ``func``, with
  their gating checks at 40 ns.
- Both clocks pulse in the same cycle, so the paths between the domains are
  timed, as in ``func``, with the 0.10 ns pin allowance on top of the
  uncertainty. No clock group or false path separates them.

``scan_en`` is held by case analysis in every mode of sign-off. Its own
network, from the pin to every scan enable and clock-gate test enable, is
timed by ``make path-classes`` in a session of its own from the capture
constraints with ``scan_en`` budgeted like any other tester input. The one
input delay checks its fall for hold at the last load edge and for setup at
the capture edge, and its rise for hold at the capture edge, and a negative
slack fails the target.

The reset pins reach the synchronizers' first stages through one input
buffer each, and those flip-flops are clocked 0.11 ns after the mean
arrival, so with the tester's reset changing at the mean arrival they missed
hold by 16 ps at fast_1p32V_m40C. Release 1.5 delays each of the two branches
through a spare buffer, in the metal layers of revision 2 (Capture fix,
below). Full scan
replaces every flip-flop. Seven chains hold the ``clk`` flip-flops and one
holds the ``s_axil_aclk`` flip-flops, so no chain changes clock and no
lockup latch is needed. Clock gates are ``sg13g2_slgcp_1`` cells behind
``dmc_clock_gate``, with ``scan_en`` as their test enable.

A scan hop has no logic between its flip-flops, so it meets hold only where the
capturing clock does not arrive much later than the launching one. The 70 clock
gates and the two clock ports split the flip-flops into 72 clock groups, and
the tree clocks some groups up to 170 ps later than others at
fast_1p32V_m40C (register-file entries latest). The chains are therefore built
in two steps. After global placement, each group is kept whole and in
placement order, and the groups, taken in placement order, are cut into
chains of 630 or 631. Once the tree is built, the groups of each chain are put
in order of falling mean arrival, and inside a group the flip-flops go from
late to early in steps of 20 ps. A chain then enters each of its groups once,
and a hop captures later than it launches by at most 20 ps, except where the
earliest flip-flop of one group meets the latest of the next. No lockup
element is needed. Hold repair takes the few hops that remain.

Clocking
--------

Release 1.1 drew 11.49 mW of its 23.55 mW on the workload in the clock network
(sign-off run 18). ``make clock-power`` splits that figure from sign-off's
parasitics and activity (runs/clock_power_1.1.txt):

=========================  =====  ==========  ========
Kind (release 1.1)         Cells  Wire (mm)   mW
=========================  =====  ==========  ========
root and trunk buffers     571    65.5        3.768
repeaters                  103    19.5        0.351
leaf buffers               930    167.9       5.378
balancing buffers          55     8.1         1.222
dummy loads                225    0           0.047
clock gates                70     1.4         0.152
SRAM branch                18     4.4         0.434
s_axil_aclk delay buffers  15     0.3         0.140
clock network              1987   267.0       11.492
=========================  =====  ==========  ========

Every one of the 1,692 clock buffers was an ``sg13g2_buf_16``: left to infer its
buffers, the tree builder took the strongest, whose internal energy is four
times that of ``sg13g2_buf_4`` and whose input loads the net before it with
17 fF instead of 3.7 fF. Internal power of the buffers was 7.77 mW; the wire
took 1.57 mW and the pins 2.15 mW. The registers' own clock pins add 4.94 mW,
which sign-off counts in the register group.

The plan for release 1.2, judged on each trial's tree with the placement
estimate before any route (runs/09-release-1.2.rst):

- Buffers sized for their load. The tree takes ``sg13g2_buf_2``, ``_4`` and
  ``_8``, with ``_8`` at the root and ``_4`` as the sink-cluster buffer. A tree
  of only ``_2`` and ``_4`` was tried and left: its mean insertion delay at
  slow_1p08V_125C rose from 2.27 to 3.16 ns and hold repair needed 193 buffers
  against 76.
- Sink clusters from the sink density. The larger gated groups hold about
  1,700 um2 of core a sink (287 stage registers over 1,302 x 370 um), so a
  cluster of 8 needs about 130 um; the diameter is 150 um, and trunk buffers
  stand 200 um apart. Fanout stays at 8, the Liberty limit.
- No dummy loads: the builder balances without them (225 inverters in 1.1).
- Balancing buffers stay, now ``sg13g2_buf_8``: the gated and free branches
  are balanced to the skew that hold at the scan hops and sign-off's port
  register rule need.
- The SRAM branch is ``sg13g2_buf_8`` every 250 um. Its job is to clock the
  SRAMs early, since their read paths set the clock. With ``sg13g2_buf_4``
  (run 21) the SRAMs saw the clock 0.45 ns later at slow_1p08V_125C and the
  worst setup slack, on a grid-SRAM read, fell from +1.09 to +0.60 ns, for
  0.08 mW saved. The ``s_axil_aclk`` delay chain is
  ``sg13g2_buf_2``, whose small steps put that clock's mean arrival 12 ps
  from ``clk``'s on the tree stage's estimate (58 ps routed, run 23, slow
  corner). The fanout splits of flow/post_cts.tcl use
  ``sg13g2_buf_4``.
- Clock layers are left to the router. On the fitted values of
  flow/layer_rc.tcl, Metal2 and Metal4 (vertical) differ by 4% in capacitance a
  um and Metal3 and Metal5 (horizontal) by 4%, so no choice of layers lowers
  the 1.6 mW of clock wire by more than a few percent.
- Clock gates stay where placement puts them. Their output nets total 1 mm,
  since the builder starts each gated tree beside its gate. Gates whose groups
  spread across the core (a lane's stage 4 gate drives 287 registers over
  1,302 x 370 um) were not split; that would clone cells of the netlist.
- The scan order keeps its 20 ps step. On the workload the scan hops add
  0.18 mW to the register outputs' switching, so a coarser step could save at
  most about 0.1 mW and would add hold buffers.

The report also counts registers whose output changes on fewer than one in
ten of the clock edges that reach them: 1,264 in release 1.1, 538 of them on
the free clocks, with 2.40 mW of clock-pin internal power. That is a reason
for more gating in the RTL; release 1.2 does not add it (README, open items).

Built so (run 23), the clock network draws 5.54 mW on the workload, 51.8%
below release 1.1, and the block 17.57 mW, 25.4% below; setup is +1.067 ns
and hold +0.023 ns. The tree spreads its ``clk`` arrivals over 0.77 ns at
slow_1p08V_125C against 0.40 ns (runs/09-release-1.2.rst).

That spread comes from the builder's balancing of the gated branches
(runs/10-release-1.3.rst). It balances each gate as a sink of the top tree by
its own estimate of the branch below, and put six delay buffers ahead of
register-file gates of 20 flip-flops, which came last, and none ahead of the
lanes' 287-flip-flop stage 4 gates, parts of which came first. Inside the
large branches, flip-flops on trunk buffers arrive about 0.3 ns before those
behind a leaf buffer. The placement estimate at the tree stage shows the same
offsets within 33 ps (standard deviation), so the tree is balanced there, by
flow/clock_balance.tcl, before timing repair:

- A gate whose flip-flops arrive on average more than 30 ps after the 90th
  percentile moves its clock pin to the input of the buffer that drives it,
  one stage earlier, as long as its earliest flip-flop stays in the window.
- A gate whose flip-flops all arrive more than 0.28 ns
  (``CLOCK_BALANCE_WINDOW``) before the latest takes an ``sg13g2_buf_2`` in
  front of its clock pin, round by round, while its last flip-flop stays
  0.15 ns ahead of the latest. One cell so delays a whole group.
- A leaf net whose flip-flops still arrive on average more than the window
  before the latest gets a buffer in front of its flip-flops, in up to four
  rounds. The buffer is sized by the span of its flip-flops: ``sg13g2_buf_2``
  for up to 4 within 80 um, ``sg13g2_buf_4`` within 200 um and
  ``sg13g2_buf_8`` beyond, since flip-flops on a trunk net can lie 460 um
  apart and an ``sg13g2_buf_2`` there broke the 150 ps clock slew limit
  (run 26).

The window leaves about 0.1 ns for the routed spread to exceed the estimate,
as run 23's did. The builder's ``-balance_levels`` was tried first and left
the tree unchanged. Balancing only at the leaves (run 26) took 249 buffers
and 0.15 mW more than the gate step does. Built so (run 28), the tree takes
6 earlier taps, 17 gate buffers and 2 leaf buffers, the ``clk`` arrivals
spread over 0.358 ns at slow_1p08V_125C, sign-off's port skew is 0.187 ns,
and the clock network draws 5.97 mW on the workload.

Budgets
-------

SRAM reads
~~~~~~~~~~

The SRAM data outputs set the clock. At slow_1p08V_125C the 1024x32 macro
gives data 7.25 to 7.4 ns after its clock and the 512x64 macro 6.42 to
6.6 ns (the kit's Liberty, over its slew and load range). With 5% late
derate, 280 ps uncertainty and about 0.15 ns of capture setup, a capture
flip-flop clocked with the macro keeps about 1.3 ns (1024x32) and 2.1 ns
(512x64) for the wire and buffer from the macro pin. Every macro's read data
is therefore captured in flip-flops placed against its pin edge, and the
macro clock pins may be clocked early where the tree allows it. No multicycle
path is used on these reads.

Blanking
~~~~~~~~

A load after the TLAST beat of a line reads one row word and up to 32 grid
words, each one cycle apart. The sequencer starts the load when the TLAST
beat is in R1 and plans it from registers one cycle later, so that no long
compare sits in front of the plan. Its first register-file write comes at
the sixth edge after the TLAST beat is presented, after that beat's own read
at the R3 edge, and a 32-node load is done at the 37th edge. The next line's
first beat reaches R1 at the 50th edge with 48 idle cycles, so the
specification's 48 cycles leave 13 cycles of margin. The 4K60 timing (4400 x 2250 total at 594 MHz) has a
line time of 7.41 us, or 785 core cycles, so a quarter line of 480 beats sent
at full rate leaves 305 idle cycles.

Throughput
~~~~~~~~~~

Two pixels a cycle at 106 MHz give 212 Mpixel/s. A quarter panel at 60 Hz
needs 960 x 2160 x 60 = 124.4 Mpixel/s of active pixels, and 149 Mpixel/s
with the horizontal and vertical blanking of the 4K60 timing.

Reset lengths
~~~~~~~~~~~~~

Each synchronizer passes a reset edge after two edges of its clock. A core
reset held for 4 ``clk`` cycles is therefore seen inside for at least two
edges, which clears every valid bit of the 12 stages at once, the sequencer,
the engine and its tags. A register reset of 4 ``s_axil_aclk`` cycles is
seen inside for at least two register edges, that is four core edges, during
which the engine follows ``req_tag`` and drops an access that it has not
started.

Floorplan
---------

Outline
~~~~~~~

Utilization is the area of the standard cells of the placed design plus the
six macros, over the core area. Fill is left out, and so are the buffers
and inverters that repair, hold fixing and the clock tree add, and the spare
cells (Spare cells), while tie cells of the function are counted. ``make
check-floorplan`` counts it so. The placement of
run 7 holds 632,763 um2 of such cells, and the macros take 860,936 um2 (four
1024x32 macros of 416.64 x 336.46 um and two 512x64 macros of
784.48 x 191.34 um). At 56% they need 2,667,320 um2 of core.

The die is 1.3 times as wide as high. Margins of 10.08 um (21 sites) at the
sides and 11.34 um (three rows) at the top and bottom keep the rows on the
0.48 x 0.42 um track grid. The exact solution has 377.996 rows and 3,889.2
sites, so the core takes 378 rows and 3,889 sites.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
cells, run 7 placement      632,763 um2
macros                      860,936 um2
core needed at 56%          2,667,320 um2
core                        1,866.72 x 1,428.84 um, 2,667,244 um2
die                         1,886.88 x 1,451.52 um (1.2999:1)
utilization, run 7          56.00% placed, 56.02% final
==========================  ==========================================

The outline was first sized from an earlier placement with 629,874 um2 of
such cells, which gave the same 378 rows and 3,889 sites. Run 7 shares fewer
tie cells, which accounts for nearly all of the 2,889 um2 between the two.
The outline is fixed in flow/config.mk.

Macros
~~~~~~

The macros stand in two strips along the north and south core edges, flush
with the core, so that the central channel holds the lanes. Their pins are
on one long edge, which faces the channel: the north strip is placed R0 and
the south strip MX.

=================  ================  ==========================================
Strip              West end          East end
=================  ================  ==========================================
north, pins south  ``u_col1``        ``u_row0`` and ``u_row1``, abutted
south, pins north  ``u_col0``        ``u_row2`` and ``u_grid``, abutted
=================  ================  ==========================================

Each lane therefore starts at the pin edge of its own column macro, and the
row and grid reads of the sequencer are at the east end. The gap between
``u_col1`` and ``u_row0`` is 261.92 um, above the 160 um that the 136 north
pins need at 0.96 um on Metal2 and Metal4. The channel between the strips is
767.26 um high at the east end and 1,057.50 um at the west end. Cells keep
4 um from a macro's pin edge and 10 um from its other edges, and a soft
blockage fills the pocket between ``u_col0`` and ``u_row2``, so that logic
is not trapped where routing cannot reach it.

Pins
~~~~

Pixel inputs are on the west edge between the strips, pixel outputs on the
east edge, and the clocks, resets, AXI4-Lite, scan and ``test_mode`` pins on
the north edge inside the gap, 10 um in from each macro.

Placement
~~~~~~~~~

No placement regions are used, because regions for the units made global
placement diverge. Each unit is placed by its connections and timing alone.
The figure shows the routed block of run 7 (``6_final.odb``) with every logic
cell coloured by the unit in its instance name. Repair and hold buffers named
inside a unit are counted with that unit. Tree buffers and dummy loads are
drawn as dots, and fill, tap and antenna cells are left out. You can redraw
it with ``make unit-picture``, which fails if a unit has no cells.

.. figure:: ../runs/placement_units.png

   Placement of run 7 by unit (``make unit-picture``). The bold edge of each
   macro carries its pins.

The channel between the strips has its centre line at y = 726 um. Lane 0
fills the southern half of the channel and lane 1 the northern half, each
from its column macro's pin edge and the west pins to about x = 1,500 um.
The register file lies on the centre line between them. Coordinates below
are in um from the lower left corner of the die. The inner box holds the
middle 90% of a unit's cell area in each direction, because a few stray
cells stretch the bounding box.

===============  ======  ==========  ============  ==============================  ==============================
Unit             Cells   Area (um2)  Centroid      Bounding box                    Inner 90%
===============  ======  ==========  ============  ==============================  ==============================
``u_lane0``      14,979  224,820     (813, 485)    x 29 to 1,658, y 227 to 903     x 249 to 1,526, y 301 to 633
``u_lane1``      15,160  224,831     (732, 1,003)  x 26 to 1,691, y 665 to 1,285   x 207 to 1,502, y 777 to 1,215
``u_regfile``    3,526   125,059     (1,028, 717)  x 450 to 1,542, y 597 to 854    x 516 to 1,482, y 626 to 826
``u_sequencer``  1,521   28,756      (1,098, 900)  x 362 to 1,466, y 711 to 998    x 422 to 1,400, y 849 to 970
``u_axil``       1,841   37,660      (953, 1,007)  x 328 to 1,464, y 208 to 1,440  x 510 to 1,418, y 879 to 1,325
clock tree       1,960   79,643      (836, 787)    x 85 to 1,680, y 212 to 1,421   x 281 to 1,403, y 395 to 1,181
top level        4,170   46,024      (882, 819)    x 10 to 1,877, y 208 to 1,440   x 118 to 1,559, y 353 to 1,261
===============  ======  ==========  ============  ==============================  ==============================

The pixel input registers (R1) sit within 170 um of the west pins. The
column capture registers (R3) of each lane lie 10 to 290 um from the pin edge
of their column macro. The output registers (R12) sit 210 to 340 um west of
the east pins, and the worst ``m_axis_*`` output keeps +3.133 ns of slack.
Most of ``u_axil`` lies in the middle of the channel beside the sequencer,
and only some of its port registers sit under the north pin gap. Its ports
keep at least +6.8 ns of slack.

The row and grid reads do not follow the plan. The sequencer lies between
the pin edges but much nearer the north pair of macros. Its row capture
registers sit at y = 875 to 1,000 um, 110 to 230 um below the pin edge of
``u_row0`` and ``u_row1`` but 530 to 650 um above that of ``u_row2``. Its
grid capture registers sit at y = 720 to 870 um, 370 to 520 um above the pin
edge of ``u_grid``. The table engine's
capture banks in ``u_axil`` sit beside them, and its ``u_col0`` bank sits
about 1,000 um from that macro. The placer put these registers next to the
logic that reads them (line values, register file write port, table read
data), and no constraint holds them against the macros. The grid read is the
worst path of the block.

=========================  ====================================  ==============  ==============  ===========
Macro                      Capture registers                     Distance (um)   Transport (ns)  Slack (ns)
=========================  ====================================  ==============  ==============  ===========
``u_grid``                 ``u_sequencer/grid_capture``          670 to 890      0.826           +1.249
``u_grid``                 ``u_axil/u_engine.u_capture_grid``    680 to 1,040    0.831           +1.344
``u_row2``                 ``u_sequencer/row_capture``           540 to 730      0.448           +1.636
``u_row2``                 ``u_axil/u_engine.u_capture_row2``    540 to 730      0.448           +1.646
``u_col0``                 ``u_axil/u_engine.u_capture_col0``    1,040 to 1,300  1.171           +1.767
``u_row1``                 ``u_sequencer/row_capture``           330 to 630      0.376           +1.789
``u_row0``                 ``u_sequencer/row_capture``           130 to 380      0.210           +2.037
``u_col1``                 ``u_axil/u_engine.u_capture_col1``    630 to 880      0.867           +2.259
``u_col1``                 ``u_lane1/r3_profile``, ``r3_gain``   10 to 420       0.412           +2.633
``u_col0``                 ``u_lane0/r3_profile``, ``r3_gain``   30 to 500       0.430           +2.667
=========================  ====================================  ==============  ==============  ===========

Distance is measured from the macro's ``A_DOUT`` pin to the register's ``D``
pin along x and y. Transport is the delay from ``A_DOUT`` to ``D`` on the
group's worst path, and slack is that path's setup slack. A register within
150 um of its macro pin sees under 0.01 ns of transport. The distance
therefore costs about 0.8 ns of slack on the grid reads, 0.45 ns on the
``u_row2`` reads and 1.2 ns on the table engine's ``u_col0`` reads. The
block still meets setup with +1.249 ns, so no placement was changed.

The slacks are those of sign-off run 7 at slow_1p08V_125C in mode ``func``.
The transport figures come from ``report_checks`` on ``6_final.odb`` with
run 7's slow parasitics, with the libraries and constraints read as
sign-off reads them. That analysis gives the same worst slack of +1.249 ns. Hold and the other corners were not read for this
section.

Power grid
~~~~~~~~~~

The standard-cell rails on Metal1 connect to TopMetal1 straps of 2.2 um at
a pitch of 100.8 um, which are the block's supply pins. Metal5 straps of
2 um every 16 um cross the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and connect up to TopMetal1. ``VDDARRAY!`` joins
``VDD``. Nothing is drawn on TopMetal2. The chip's TopMetal2 rails are
assumed to cross the straps every 200 um (doc/integration.rst), and those
crossings are the sources of the drop analysis.

Clock tree
~~~~~~~~~~

Liberty limits every net to a fanout of 8, clock nets too, so the tree uses
clusters of 8 at most. The builder balances the SRAM clock pins with the
registers behind the clock gates, which clocks the SRAMs as late as the
capture registers of their read data. The six ``A_CLK`` pins are therefore
taken off the clock net before the tree is built and hung on buffer chains
of their own near the root afterwards, about 1.2 ns ahead of the registers
at the slow corner. The ``s_axil_aclk`` tree is delayed at its root until
its mean arrival matches that of ``clk``, so the crossing paths see the same
latency on both sides.

Spare cells
-----------

The base layers carry spare cells, so that a functional change after tape-out
can be made in the metal layers only. The spares are sized from the changes
that this block is likeliest to need. The counts below were taken from the
RTL and from release 1.2's netlist. Every flip-flop is an
``sg13g2_sdfrbpq_1`` (repair upsizes five to ``_2``), and every reset is
logic in front of ``D``. ``RESET_B`` is tied high except at the five valid
flip-flops (Resets), which take their reset pin there as well. Cell names
leave out the ``sg13g2_`` prefix.

=========================================  ===================================================  ==========================
Change                                     Cells                                                Units
=========================================  ===================================================  ==========================
New sticky ``STATUS`` bit, detected on     2 sdfrbpq_1 on ``clk``, 2 o21ai, 1 a21oi, 2 nand2,    ``u_sequencer``, ``u_axil``
``clk``, read and cleared on               1 nor2, 2 and2, 3 inv, 1 buf
``s_axil_aclk``
New condition for an uncorrected beat      1 sdfrbpq_1, 1 or2, 1 nand2, 1 nor2, 1 inv a lane,   each lane, ``u_sequencer``
                                           1 inv and 1 nor2 for a line condition
Changed field or reset value (``ID``,      2 inv a bit in ``u_axil`` and again in                ``u_axil``, ``u_sequencer``
``CTRL``, ``KNOT``, ``FRAME``)             ``u_sequencer``; a new 1-bit field 2 sdfrbpq_1
                                           (one on ``s_axil_aclk``), 2 mux2, 4 and2, 1 o21ai
Line sequencer load control                1 sdfrbpq_1, 1 mux2, 2 and2, 1 nand2, 1 nor2, 4 inv  ``u_sequencer``
Table-load response                        1 sdfrbpq_1 on ``s_axil_aclk``, 3 nor2, 1 nand2,     ``u_axil``
                                           2 buf
=========================================  ===================================================  ==========================

The crossing of the new ``STATUS`` bit needs no flip-flop of its own, because
the two clocks are related and a new bit is cleared through the existing
``clear_tag`` and ``clear_seen_tag`` pair. A changed ``ID`` bit is a gate input
of the read logic, which synthesis folds the constant into, so a bit to 0 ties
that input and a bit to 1 takes an o21ai. A reset value is changed by storing
the bit inverted, with an inverter on the load data and one on ``Q``. The
register and its frame copy in ``u_sequencer`` are counted bit by bit, since
the copy of ``FRAME`` holds ``FRAME_LINES`` - 1 (reset 2159): a reset change
from 2160 to 1080 flips 4 bits of the register and 5 of the copy, 18 inv in
all. The largest single change is that one, and no change needs more than two
flip-flops. Together, all five changes in the centre of the core need 3 or 4
``clk`` and 2 ``s_axil_aclk`` flip-flops and about 20 inv.

Each cluster holds the same 26 cells and the 8 tie cells for their inputs:

=======================================  =====  ==========
Cell                                     Count  Area (um2)
=======================================  =====  ==========
sdfrbpq_1                                2      127.0
inv_1                                    6      32.7
nand2_1, nor2_1, buf_1, each             2      43.5
and2_1, or2_1, a21oi_1, o21ai_1, mux2_1  2      108.9
xor2_1, xnor2_1, each                    1      29.0
tielo (7) and tiehi (1)                  8      58.1
cluster                                  34     399.2
=======================================  =====  ==========

The 24 clusters are placed after global placement, by k-means over the
positions of all 4,594 flip-flops, with seeds taken at even steps along the
placement order so that the result depends only on the placement. A cluster
therefore lands where flip-flops are dense, in the unit regions of
``u_lane0``, ``u_lane1``, ``u_regfile``, ``u_sequencer`` and ``u_axil``, and
every flip-flop of the core must have a cluster within 400 um (Manhattan).
A route of 400 um loads a _1 cell with about 72 fF. At the slow corner that
takes 0.38 ns through inv_1 and up to 0.89 ns through o21ai_1, and a gate in a
cluster 400 um away lengthens the net in front of it too, so an inserted gate
costs up to about 1.3 ns. The endpoints that the five changes touch had at
least +2.7 ns of setup slack in release 1.2. The clusters at the centre of the
core lie 220 to 300 um apart. Clusters 10, 15, 20 and 22, around ``u_axil``
and ``u_sequencer``, hold 5 ``clk`` and 3 ``s_axil_aclk`` flip-flops and 24
inv, which covers all five changes at once. ``make spare-report`` counts the
spares, checks their connections and supplies, and measures the distance on
a database. runs/spares.txt is its report on the routed database.

Every spare input is tied low, and a flip-flop's ``RESET_B`` high, through tie
cells of the cluster with at most 8 loads each, the Liberty fanout limit. A
cluster has 54 tied inputs.
Outputs are left open. The gates and tie cells carry ``dont_touch``, so that
repair leaves them alone. The flip-flops are left free of it, because the tree
builder stops on a ``dont_touch`` flip-flop.

Spare flip-flops are clocked by the tree. They are sinks of the free ``clk``
branch, and in a cluster with 16 or more ``s_axil_aclk`` flip-flops around it,
one of the two is on ``s_axil_aclk`` (3 in all). A flip-flop wired into a
change later then has a balanced arrival, while one clocked in metal would
land at whatever the chosen leaf gives, and a full leaf cannot take another
sink within the fanout limit of 8. A change that needs a gated clock holds
the flip-flop with a spare mux2 on its enable. The 48 flip-flops add about
0.05 mW of clock-pin power on the workload.

Spare flip-flops stand in no scan chain, so the eight chains keep their
lengths and members. Their ``SCE`` and ``SCD`` are tied low. A metal change
that uses one also stitches it into the nearest chain of its domain, with
``SCD`` from the previous member, ``Q`` to the next one's ``SCD`` and ``SCE`` on
the scan enable, and the chain grows by one in the test patterns. A spare
counts as used once one of its outputs drives a load. The checks then judge
it as a functional cell, so a used flip-flop must stand on a chain, and
``make spare-report`` lists the used spares, their nets and the farthest pin
on each.

The starting utilization of 56.00% is that of the functional netlist, which
sized the die. The spares are added after global placement and are left out
of ``make check-floorplan``'s count, as the repair and tree buffers are. With
them the placed cells and macros fill 56.36% of the core. The 24 clusters
take 9,580 um2, 1.32% of the standard-cell area of run 28, and raise its
utilization after repair by 0.36 points, from 59.10% to 59.46%.

Revision 2
----------

Revision 2 adds ``STATUS[5]`` (``SHORT_LINE``) and moves ``ID[7:0]`` from 0x01
to 0x02 (doc/interface.rst). It is made in the metal layers of release 1.3,
whose base layers, outline, pins and clock tree stay as they are. Release
1.3's sources are kept as the patch ``eco/revision2.patch``, which ``make
rev1-sources`` undoes on a copy of revision 2's files in ``build/rev1``
(Revision 3, below). The copy must match the digest ``eco/revision1.sha256``,
and the base layout is built from it.

The RTL change is the smallest that the interface allows. ``u_sequencer``
raises ``ev_short_line`` for a valid TLAST beat whose index is below 479 while
``locked_now`` holds, and ``u_axil`` keeps the sticky bit beside the other
five, with the same clear and the same reset. The read data of ``ID`` and
``STATUS`` change in bits 0, 1 and 5.

The patch is taken from the synthesized revision-2 netlist. Its new register
``u_axil/u_status.status[5]`` has the cone of ``status[4]`` with its own event,
and the cones of ``s_axil_rdata[0]``, ``[1]`` and ``[5]`` differ from revision
1 by one term each. ``eco/revision2.tcl`` builds those terms from spares and
from nets that release 1.3's netlist already holds, and ``make final`` runs it
on the routed base (``flow/eco_spares.tcl``):

================================  =========  ================================================
Function                          Cluster    Spares
================================  =========  ================================================
Beat index below 479, locked      10         2 nand2_1, 1 nor2_1, 2 o21ai_1, 1 and2_1
``STATUS[5]`` and its clear       15         1 sdfrbpq_1 (``clk``), 1 o21ai_1, 1 a21oi_1
``STATUS[5]`` read back           15         1 and2_1, 1 or2_1
``ID[1:0]``                       15         1 or2_1, and one input of ``u_axil/_2079_`` tied low
================================  =========  ================================================

The lock term is the D input of the lock register, which also holds the core
reset. ``status[5]`` takes that reset anyway, so the next state is the same.
Cluster 10 lies about 100 um east of the beat counter and cluster 15 about
130 um west of the status register. The longest new net carries the event from
cluster 10 to cluster 15, about 370 um, which loads an o21ai_1 with about
65 fF, within its Liberty limits. The spare flip-flop joins the ``clk`` chain
ahead of the nearest register on its own clock leaf whose scan nets stay below
Metal5 and whose scan enable can take one more load, so the new hop has no
skew of its own and the chain grows by one.

No cell is added, removed, resized or moved, and no repair runs. The stage
routes again only the nets that gained or lost a pin, including the tie nets
of the used spares, and lists them with their reasons. They are routed
globally on Metal1 to Metal4. The clock nets keep their spacing rule in the
database but not in the detailed router, which would otherwise route them all
again. Every other wire is copied first. A wire that the router writes back
with the same shapes is replaced by its copy, and one that it moved is listed.
Antenna violations stop the stage, because a diode would be a new cell.

Metal5 cannot hold exactly. ``u_sequencer/beat_count[2]`` is the only net of
bit 2 of the beat count, and its base wire reaches a scan neighbour 480 um
west on Metal5. Routed again, it loses those two Metal5 segments. TopVia1 and
the layers above hold, and with them the grid's own masks.

Sign-off holds revision 2 to the base with ``[frozen]`` (``base_layers``,
``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the layers that hold),
and ``equiv`` proves the patched netlist against the revision-2 synthesis.
``make mask-diff`` compares the two GDS files layer by layer, and ``make
eco-nets`` lists every net whose wiring differs. Release 1.3 keeps its own
sign-off configuration, ``signoff/monreale_dmc_1_3.toml``, on the same base
layout, and ``make base-digest`` holds that layout to release 1.3's digest.

Capture fix
-----------

Release 1.5 times the capture cycle of the scan test (Clocks and modes) on
revision 2's layout. The first capture timing found two hold misses, at the
first stages of both reset synchronizers, which a pin drives through one
input buffer while the tree clocks them 0.11 ns after the mean arrival
(runs/12-release-1.5.rst):

=================================  ================  ================
Endpoint (capture)                 fast_1p32V_m40C   typ_1p20V_25C
=================================  ================  ================
``u_reg_reset.stage1`` from        -0.016 ns         +0.000 ns
``s_axil_aresetn``
``u_core_reset.stage1`` from       -0.016 ns         -0.000 ns
``rst_n``
=================================  ================  ================

``eco/capture.tcl`` moves each first stage's ``D`` pin onto a spare
``buf_1`` of cluster 22, 240 um south, whose input takes the input buffer's
net. The bypass keeps its branch, so only the synchronizer's own path grows.
In ``func`` the same branch is bounded to 4 ns from the pin. It now takes
0.72 ns at slow_1p08V_125C and leaves 2.9 ns of slack against the bound
(run 43's layout, the views' parasitics). The stage is ``flow/eco_spares.tcl`` again, run on
revision 2's routed database (flow variant ``rev2_capture``) under the rules
of revision 2: no cell added, removed, resized or moved, only the nets that
gain or lose a pin routed again below Metal5, every other wire put back from
its copy. Each of the two input nets loses its first stage's pin, whose wire
must go, so both are routed again whole rather than given a branch. The
spare buffers' shared tie net loses two pins for the same reason.

Revision 3
----------

Revision 3 clears ``s_axil_bvalid``, ``s_axil_rvalid`` and lane 0's
``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast`` straight from their
reset pins (Resets). ``ID`` stays 0x02, since no register changes. It is made
in the metal layers of release 1.5 and of the grade, whose base layers,
outline, pins and clock tree stay as they are. The RTL in ``rtl/`` is
revision 3. Revision 2's files, the RTL, the testbench and the two functional
SDC files of release 1.7, are kept as the patch ``eco/revision3.patch`` (from
``make eco-patch``), which ``make rev2-sources`` undoes on a copy in
``build/rev2``. The copy must match ``eco/revision2.sha256``. The base,
revision 2, the capture fix and the grade's own layout are built from that
copy, and revision 1's sources from it in turn, so those layouts stay as
released.

Each of the five registers is an ``sdfrbpq_1`` whose ``RESET_B`` was tied
high and whose ``D`` logic already holds the synchronized reset, which
revision 3 keeps. The patch moves each ``RESET_B`` from its tie net to the net
of its pin's input buffer, through spare buffers where the register lies far
from the pin. ``eco/revision3.tcl`` wires release 1.5 and
``eco/revision3_120.tcl`` the grade:

=================  ==================  ==========================================  ================
Layout             Pin                 Spare buffers (cluster), in order           Registers
=================  ==================  ==========================================  ================
1.5                ``rst_n``           20, 18, 9 (510 to 550 um apart)             TVALID, TUSER,
                                                                                   TLAST
1.5                ``s_axil_aresetn``  20 (530 um from the pin)                    BVALID
1.5                ``s_axil_aresetn``  none (150 um)                               RVALID
grade              ``rst_n``           23, 19, 20, 7 (240 to 490 um apart)         TVALID, TUSER,
                                                                                   TLAST
grade              ``s_axil_aresetn``  23 (280 um from the pin)                    BVALID
grade              ``s_axil_aresetn``  none (140 um)                               RVALID
=================  ==================  ==========================================  ================

The stage is ``flow/eco_spares.tcl`` again, on the routed database of release
1.5 (flow variant ``rev3``) and of the grade (``grade_120_rev3``), under the
rules of revision 2. The new nets are routed globally on Metal1 to Metal3.
With Metal4 the grade's first run left two nets over the antenna ratio at a
buffer input. The revision-3 synthesis goes beside each layout as the netlist
that ``equiv`` proves it against. Its five registers carry new names, and the
patch's ``pin_clear`` lines give them to the capture test. ``make
reset-release`` proves on each final netlist that both synchronizer stages
take their pin in turn, that each clear follows its pin, and that each
register's ``D`` is 0 while the synchronizer's second stage is 0, the reason
for the removal exception in ``func``.

120 MHz grade
-------------

The grade's own layout is revision 2 (``ID`` 0x02) laid out again for a
core clock of 120 MHz, so that a 90 Hz panel with the same blanking, which needs
222.75 Mpixel/s per quarter (4,400 x 2,250 x 90 / 4), can be carried at two pixels a cycle. Release 1.5
stays as it is beside it. The function, the latency of 12 cycles, the pins,
the outline, the margins, the port budgets and every limit of release 1.5 are
kept. Only the two periods change:

=================  ==============  ===============================================
SDC clock          Period          Note
=================  ==============  ===============================================
``clk``            8.333 ns        120 MHz
``s_axil_aclk``    16.666 ns       exactly twice ``clk``, as the chip divides it
``clk``, shift     40 ns           as in release 1.5
and capture
=================  ==============  ===============================================

``s_axil_aclk`` is given as 16.666 ns rather than the rounded 16.667 ns,
because with the rounded value the two periods have no common multiple that
the timer finds, and it pairs edges a thousand cycles apart.
``constraints/grade_120/func.sdc`` is written by ``make grade-sources`` from
``constraints/func.sdc``, and ``make grade-sources-check`` fails where the two
differ in anything but the two periods. Shift and capture use release 1.5's
SDC files unchanged.

The grade starts from revision 2's synthesis, which was mapped for area, and
runs the whole flow on release 1.5's floorplan scripts in a flow variant of
its own (``grade_120``, settings in ``flow/config_120.mk``). Release 1.5's base
layers were placed from revision 1's synthesis, so the grade's netlist
differs from theirs by revision 2's few cells (36,966 cells and 571,594 um2
against 37,073 and 572,084 um2 before scan), about 0.02 points of
utilization. ``make check-floorplan`` measures the grade's own figure on its
placed database.

Probe
~~~~~

Release 1.5's layout, timed by sign-off with the grade's constraints (run
46), misses setup at slow_1p08V_125C by 0.156 ns on 10 endpoints, all of them
grid SRAM reads, nine into ``u_sequencer/grid_capture`` and one into the
table-read capture ``u_axil/u_engine.u_capture_grid`` (-0.023 ns). Hold and the test modes do
not change. ``make path-classes`` on the same parasitics splits the worst path
of each class into its parts (build figures, ns):

===============================  =======  =======  ======  =========  =====  =======
Class                            Slack    Launch   Start   Repeaters  Logic  Capture
===============================  =======  =======  ======  =========  =====  =======
grid SRAM read to capture        -0.156   1.254    7.711   0.857      0.005  1.955
row SRAM read to capture         +0.034   1.256    7.703   0.655      0.006  1.930
lane R5 horizontal blend         +0.249   2.309    0.544   0.498      5.910  1.860
column SRAM read to capture      +0.408   1.152    6.770   0.539      0.560  1.864
register file data to lanes      +1.149   2.126    1.309   0.177      4.935  1.906
s_axil_aclk to clk               +1.189   2.257    0.357   3.678      2.047  1.952
SRAM address inputs              +2.166   2.252    0.434   2.594      2.072  0.933
===============================  =======  =======  ======  =========  =====  =======

Launch and capture are the clock arrivals at the two ends, start is the
clock-to-output or SRAM access time, and repeaters are the buffers with
their input wires. Every other class has over 1.1 ns of slack. Two groups of
paths fell in no class and are now classes of their own, the lanes' R4 knot
fraction (+0.671 ns) and the sequencer's enables of the register file's
clock gates (+0.770 ns).

Each SRAM read is set by the macro's access time and by the wire to its
capture register. At slow_1p08V_125C with the 5% derate, the 1024x32
macros take 7.71 ns from ``A_CLK`` to ``A_DOUT``, and the capture register
needs 0.34 ns of setup, which together with the 0.28 ns uncertainty leaves
nothing of the 8.333 ns period. The read meets timing only because the
SRAMs are clocked 0.70 ns before their capture registers (Clock tree). The
placer put the capture registers beside their readers, 540 to 890 um from
the pins, and the four repeaters on that wire cost 0.66 ns on the row reads
and 0.86 ns on the grid reads.

Fixes
~~~~~

The grade places every register that takes an SRAM's read data straight from
its pins in the rows along that macro's pin edge, under its own pin
(``flow/capture_place.tcl``, run before the first repair). The read
captures of the sequencer and lanes take the rows nearest the macro and the
table-read captures of ``u_axil`` the next ones. The registers are taken in
the order of their pins, each in the nearest row that has room within 40 um
of its pin along the edge, with five free sites after each for the SRAM
clock chain's last buffer and the tree's leaf buffers. The rows are shared
by the abutting macros of a strip and filled from west to east. A 1024x32
macro has 62 such registers (30 of ``row_capture`` or 20 of
``grid_capture``, and 32 table-read captures), and a 512x64 macro 96 (64 of
``r3_profile`` and ``r3_gain``, and 32 table-read captures, each behind the
multiplexer that picks its half of the word). The rows used are 4 to 6 on
each macro, within 27 um of the pin edge. The six table-read banks' clock
gates are moved to the middle of their banks. ``make grade-place`` fails if
a capture register lies over 80 um from its pin after placement, or a
column table-read capture over 250 um (``scripts/capture_distance.tcl``). The read path then carries under 0.1 ns
of wire, which puts about +0.6 ns on the grid and row reads. The column
table-read multiplexers stand midway between the two pins of their bit, about
200 um from each, so those read nets keep a repeater or two. They have over
1.5 ns of slack. The wire to the logic behind each capture register lies in the
next cycle instead, which a new class of ``make path-classes`` (SRAM captures
to the next stage) reports. Its worst paths before the change are the grid
capture's write into the register file and the row capture's line values.

The SRAM clock branch stays as in release 1.5. It clocks the macros 0.70 ns
before their capture registers, which gives the read path that much time and
takes it from the macro inputs. These keep over 2.1 ns of slack (address
+2.166 ns, data +3.081 ns, enables +2.794 ns in the probe), so the skew is
paid for on both sides, and no further skew is added. Both sides are in
``make path-classes``: the reads, the three input classes and the captures to
the next stage.

The lane R5 horizontal blend is set by its 27 levels of logic. The flow
repairs setup at the grade's period with the 0.3 ns margin of release 1.5,
which release 1.5's layout left at +0.25 ns without any repair for it. The
RTL is changed only if the routed grade still misses there.

The macros stay where release 1.5 has them. Once the capture registers sit at
the pins, the distance from a macro to its reader lies in a cycle that holds
only a wire and a write enable, so moving the grid macro nearer the register
file would shorten a path that has slack to spare, and would change the
floorplan of both layouts.

Hold is repaired at the fast corner with the 0.03 ns margin, and the routed
repair stage (``flow/eco_hold.tcl``) takes the rest, as in release 1.5. The
capture mode is timed at sign-off only. Its hold miss of release 1.5
at the reset synchronizers' first stages (Capture fix) comes from the
structure, not from that layout, so the grade puts a delay cell
(``sg13g2_dlygate4sd3_1``) in front of each first stage before repair
(``flow/reset_hold.tcl``). The test_mode bypass keeps its own branch.

Power scales with the clock. Release 1.5's 18.215 mW at 106 MHz gives
20.6 mW at 120 MHz, and its clock network 6.76 mW, against the grade's
limits of 21.6 mW and 7.1 mW. Trees of this netlist have measured 5.54 to
6.12 mW at 106 MHz, which would scale to 6.27 to 6.93 mW. Sign-off holds the
total, and ``make grade-clock-power`` fails above 7.1 mW on the clock
network.

Result
~~~~~~

The routed grade (run 47) meets setup at 120 MHz with +0.220 ns and hold
with +0.032 ns at the fast corner, and signs off in all three modes. The
reads moved off the critical path as planned (``make grade-path-classes``,
runs/grade_120/paths.txt):

===============================  ===========  ========
Class, setup at slow_1p08V_125C  Probe        Grade
===============================  ===========  ========
grid SRAM read to capture        -0.156 ns    +0.992 ns
row SRAM read to capture         +0.034 ns    +0.869 ns
column SRAM read to capture      +0.408 ns    +1.194 ns
SRAM captures to the next stage  +2.137 ns    +2.224 ns
SRAM address inputs              +2.166 ns    +1.762 ns
register file entry clock gates  +0.770 ns    +0.220 ns
===============================  ===========  ========

The row and grid reads now carry no repeater, and the captures' next stage
kept its slack, since its worst path is set by the R4 multiplier's logic
(4.43 ns over 19 stages), not by the wire from the macro edge. The SRAMs are
clocked 0.73 to 0.97 ns before their read captures at the slow corner, which the address inputs pay for with 0.40 ns less slack
than in the probe. The worst path of the grade is the sequencer's
``load_hold`` to the register file's clock-gate enables, whose wire crosses
the register file. The clock network draws 7.098 mW, which meets its limit
with 2 uW to spare (runs/13-grade-120.rst).

Fill
----

Release 1.7 hands off both layouts, release 1.5's at 106 MHz and the 120 MHz
grade, with fill on Activ, GatPoly, Metal1 to Metal5 and TopMetal1, so that the
kit's density rules pass inside the block. TopMetal2 is the chip's layer
(power distribution), so the block draws and fills none, and the global
TopMetal2 minimum (TM2.c) can only be met by the chip. It stays open in the
density sign-off. The netlists, pins, outline, layers, IR drop, margins and
port budgets do not change.

Probe
~~~~~

The kit's density deck was run on both unfilled GDS files. The deck takes the
layout extent (1886.88 x 1451.52 um, 2.739 mm2) as the chip area. The six
SRAMs cover 861,664 um2 (31.5%) and bring 296,630 um2 of Activ and
174,551 um2 of GatPoly.

======================================  ============  ============  =========
Rule (limit)                            Release 1.5   Grade         Window
======================================  ============  ============  =========
AFil.g, Activ global (35 to 55%)        33.11%        33.14%        passes
GFil.g, GatPoly global (at least 15%)   23.9%         23.9%         none
M1.j, Metal1 global (35 to 60%)         27.79%        27.84%        24.8%
M2.j, Metal2 global                     16.48%        16.60%        7.6%
M3.j, Metal3 global                     19.80%        20.15%        10.8%
M4.j, Metal4 global                     18.63%        19.34%        6.3%
M5.j, Metal5 global                     12.39%        13.08%        6.5%
TM1.c, TopMetal1 global (25 to 70%)     4.25%         4.25%         none
TM2.c, TopMetal2 global (25 to 70%)     0%            0%            none
======================================  ============  ============  =========

The window column gives release 1.5's lowest 800 x 800 um window density
where the rule for windows (MFil.h, at least 25%) fails. Every metal layer
needs fill, Metal2 and Metal5 about a fifth of the die each, and TopMetal1
about 570,000 um2.

Shapes and rules
~~~~~~~~~~~~~~~~

Fill is drawn on the filler datatype (22) of each layer as rectangles, in the
block's top cell, at the kit's own minimum spaces (layout rules, sections 5.6,
5.18 and 5.23), because the first plan, with the flow's 1.0 um and 1.2 um
and tiles of at least 2 um, left Metal1 to Metal3 and the middle windows
short (DR-51).

===========  ===========================  ===========  =====================
Layer        Tiles (um)                   Tile space   Space to drawn shapes
===========  ===========================  ===========  =====================
Metal1..5    5 x 5, 5 x 2, 2 x 5, 2 x 2,  0.42 um      0.42 um
             1 x 1
TopMetal1    10 x 10, 10 x 5, 5 x 10,     3.0 um       3.0 um
             5 x 5
Activ        5 x 5 down to 1 x 1          0.42 um      the kit's AFil rules,
                                                       outside every cell
GatPoly      none                         ..           ..
===========  ===========================  ===========  =====================

Only about 100,000 um2 of the die lies outside every cell outline, filler
cells included, and Activ needs 51,900 um2 of it to reach 35%. GatPoly passes
unfilled at 23.9% and must keep 1.1 um from Activ fill, so it gets none
(DR-50).

Keep-outs, each a variable of the fill stage (flow/fill.mk):

==============================  ===============================================
Near                            No fill within
==============================  ===============================================
the die edge                    2 um on the metal layers, 1 um on Activ
a block pin                     5 um on its layer
the abstract                    anywhere outside its obstruction of the layer,
                                shrunk by the space to drawn shapes (DR-53)
an SRAM macro                   2 um of the outline on Metal1 to Metal4, and
                                none inside it there; Metal5 and TopMetal1 may
                                cross a macro, 2 um clear of its pins
a clock net                     3.0 um on its layer, and the footprint sized
                                by 2.0 um on every other metal layer up to the
                                first drawn metal in between, which shields it
an SRAM read net, a net of a    1.5 um on its layer, and the footprint sized
path under 1.0 ns of setup      by 0.5 um on the two layers next to it
slack, a clock-gate enable
any cell                        every Activ fill stays outside the outlines
==============================  ===============================================

The clock keep-out leaves the 800 um windows over the middle of the core
under 25% on Metal2 to Metal5, so a window left under 26% is filled again
nearer the clocks in three steps, each only in the windows that the step
before left low: 2.0 um on the layer with the footprint on the two layers
next to it, then 1.0 um, then the ordinary 0.42 um, where the low windows
are filled again from empty (DR-52). Both layouts took all three steps on
Metal2 and Metal3 and the first on Metal5. Metal4 took the first step in
release 1.5's layout and two in the grade's.

The list of nets of the worst paths is written by the stage from its own
extraction of the routed layout at slow_1p08V_125C (every net of a
functional setup path under 1.0 ns, and every clock-gate enable, whose slew
sets the gate's internal power). It holds 84 nets for release 1.5 and 437 for
the grade.

The front-end fill of release 1.5 is computed from the base's layers below
Metal1 and its cell outlines alone. Release 1.5 changed metal only, so
release 1.3's base with the same front-end fill and filled release 1.5 differ
in metal and via layers only, which ``make fill-mask-diff`` shows.

Where fill sits
~~~~~~~~~~~~~~~

Fill is added to the GDS alone by ``make fill`` and ``make grade-fill``,
after the layout is final. The database, DEF and netlist keep no fill, since
OpenROAD's extractor does not see fill in the database either (the small case
``make rcx-fill-case`` shows a fill in the DEF leaving the SPEF unchanged).
Sign-off's DRC and LVS read the filled GDS, so LVS traces every fill shape
for shorts. Density is judged by sign-off with the kit's density deck in its
own configurations (``signoff/monreale_dmc_density.toml`` and
``signoff/monreale_dmc_120_density.toml``).

Parasitics with fill
~~~~~~~~~~~~~~~~~~~~

Fill floats, and no extractor here models floating metal. The project's own
extraction adds every metal fill shape to the database as grounded metal
(a special wire of ``VSS``) and runs the same extraction as sign-off. A
grounded conductor can only raise a net's total capacitance over a floating
one, so this gives an upper bound, and the unfilled extraction a lower bound.
Setup, hold and power are reported at both bounds, in every mode and corner.
The hand-off views take the bound that is pessimistic for their use: the slow
timing model and SPEF from the upper bound, the fast ones from the unfilled
layout, which is the early bound for hold.

Expected effect
~~~~~~~~~~~~~~~

The kit's extraction rules give a wire's coupling up to a neighbour 2.1 to
2.5 um away, and count a shape above or below only where it overlaps. The
small case (``make rcx-fill-case``) measures a 0.2 um Metal3 wire against one
grounded tile: 13.0 aF/um at 1.0 um, 2.7 at 2.0 um, 0.1 at 2.5 um and none at
3.0 um beside it, and 37.5 aF/um with the tile over it on Metal4. The
grade's clock network has 2 uW to spare, about 30 fF of added clock
capacitance on the bound, so any fill that the middle windows need near the
clocks takes it over 7.1 mW there. The results are in runs/14-release-1.7.rst.
