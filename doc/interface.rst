Monreale-DMC interface
======================

Monreale-DMC (``monreale_dmc``) corrects the pixels of one 960-column quarter
of a 3840x2160 panel. Each beat on the input stream carries two pixels, and
the block returns every beat on the output stream exactly 12 ``clk`` cycles
later, corrected or passed through. The tables that describe the panel are
loaded over the AXI4-Lite port. This page gives every rule that you need to
drive the block and to check what it returns.

``KNOTS`` is a parameter of the top level with a value from 3 to 5. The
released block is built with the value given in the plan (doc/plan.rst).

Ports
-----

==========================  =====  ======  =========================================
Port                        Dir    Width   Function
==========================  =====  ======  =========================================
``clk``                     in     1       core clock, 106 MHz
``rst_n``                   in     1       core reset, active low, asynchronous
``s_axis_tdata``            in     64      two input pixels
``s_axis_tvalid``           in     1       input beat valid
``s_axis_tuser``            in     1       first beat of a frame
``s_axis_tlast``            in     1       last beat of a line
``m_axis_tdata``            out    64      two output pixels
``m_axis_tvalid``           out    1       output beat valid
``m_axis_tuser``            out    1       first beat of a frame
``m_axis_tlast``            out    1       last beat of a line
``s_axil_aclk``             in     1       register clock, 53 MHz, ``clk`` divided by 2
``s_axil_aresetn``          in     1       register reset, active low, asynchronous
``s_axil_awaddr``           in     16      write address (byte address)
``s_axil_awvalid``          in     1
``s_axil_awready``          out    1
``s_axil_wdata``            in     32
``s_axil_wstrb``            in     4
``s_axil_wvalid``           in     1
``s_axil_wready``           out    1
``s_axil_bresp``            out    2       ``00`` OKAY, ``10`` SLVERR
``s_axil_bvalid``           out    1
``s_axil_bready``           in     1
``s_axil_araddr``           in     16      read address (byte address)
``s_axil_arvalid``          in     1
``s_axil_arready``          out    1
``s_axil_rdata``            out    32
``s_axil_rresp``            out    2       ``00`` OKAY, ``10`` SLVERR
``s_axil_rvalid``           out    1
``s_axil_rready``           in     1
``scan_en``                 in     1       scan shift enable, 0 in function
``test_mode``               in     1       test mode, 0 in function
``scan_in``                 in     8       scan chain inputs
``scan_out``                out    8       scan chain outputs
==========================  =====  ======  =========================================

The stream ports are timed on ``clk`` and the AXI4-Lite ports on
``s_axil_aclk``. Every rising edge of ``s_axil_aclk`` coincides with a rising
edge of ``clk``. In function ``scan_en`` and ``test_mode`` are held low and
``scan_out`` carries no information.

Pixel streams
-------------

A pixel is ``{R, G, B}`` with 10 bits each, blue in the low bits. Pixel 0 is
in ``TDATA[29:0]`` and belongs to the even column, pixel 1 is in
``TDATA[61:32]`` and belongs to the odd column. The block ignores
``s_axis_tdata[31:30]`` and ``[63:62]`` and drives ``m_axis_tdata[31:30]``
and ``[63:62]`` low.

There is no TREADY. A beat is accepted in every cycle in which
``s_axis_tvalid`` is high, except while the core is in reset. The beat
accepted in cycle *t* appears on the output in cycle *t* + 12 with the same
TUSER and TLAST. This latency holds for corrected beats, passed beats and
every error case below. ``m_axis_tuser`` and ``m_axis_tlast`` are low while
``m_axis_tvalid`` is low. While ``m_axis_tvalid`` is low, ``m_axis_tdata``
holds the data of the last output beat. Before the first output beat after a
core reset ``m_axis_tdata`` is undefined.

Lines and frames
~~~~~~~~~~~~~~~~

The block numbers beats within a line and lines within a frame.

* A beat with TUSER high is beat 0 of line 0.
* The beat after a beat with TLAST high is beat 0 of the next line.
* The first beat after a core reset is beat 0 of a line.
* Any other beat has the index of the previous beat plus one.

Beat *b* of a line holds columns *c* = 2 *b* (pixel 0) and 2 *b* + 1
(pixel 1). A full line has 480 beats. A line may be shorter. The last line of
a frame is line ``FRAME_LINES`` - 1, counted modulo 4096.

After a core reset the line count is unknown, and no beat is corrected until
the first beat with TUSER high. That TUSER sets no ``EARLY_FRAME``. While
lines are not counted, the block loads the tables of line 0 after every
line, so the first TUSER finds line 0 ready when the blanking below is kept.
A first TUSER beat in the middle of a line may find line 0 ready or not.
Line numbers then run from 0 to ``FRAME_LINES`` - 1 and start again at 0.

Between the TLAST beat of a line and the first beat of the next line there
must be at least 48 cycles with ``s_axis_tvalid`` low. The same holds between
the last line of a frame and the TUSER beat of the next frame, and between
the end of the core reset and the first TUSER beat. The block needs this time
to load the tables of the next line.

Correction of a beat
~~~~~~~~~~~~~~~~~~~~

A pixel is corrected when all of the following hold for its beat:

* ``CTRL.ENABLE`` of the current frame is 1,
* a TUSER beat has been accepted since the core reset and since the last
  ``LONG_FRAME`` event,
* the line number is below 3072,
* the tables of the line were ready at its first beat (see ``NOT_READY``),
* the beat index is below 480.

Any other pixel leaves unchanged, with the same latency.

Error cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status bit
     - Event
   * - ``NOT_READY``
     - The first beat of a line arrives before the tables of that line are
       loaded. Only lines that would otherwise be corrected, apart from
       ``CTRL.ENABLE``, are counted. The whole line passes uncorrected.
   * - ``EARLY_FRAME``
     - A TUSER beat arrives that does not directly follow the TLAST beat of
       line ``FRAME_LINES`` - 1. This includes TUSER in the middle of a line.
       The first TUSER after a core reset or after a ``LONG_FRAME`` event is
       not counted. The beat starts line 0 in every case, and the loaded grid
       rows are discarded, so line 0 of such a frame is not ready and sets
       ``NOT_READY`` too.
   * - ``LONG_LINE``
     - Beat 480 of a line arrives. Beats 480 and above pass uncorrected.
   * - ``LONG_FRAME``
     - A beat without TUSER follows the TLAST beat of line ``FRAME_LINES`` - 1.
       Lines then pass uncorrected until the next TUSER beat.
   * - ``TABLE_TIMEOUT``
     - A table access found no idle cycle of its macro within 1,024 ``clk``
       cycles (see Tables).
   * - ``SHORT_LINE``
     - A beat with TLAST high and a beat index below 479 arrives in a
       counted line, so the line has fewer than 480 beats. A beat is in a
       counted line when it carries TUSER, or when ``POSITION.LOCKED`` is 1
       before it and the beat sets no ``LONG_FRAME``. The correction of every
       beat is unchanged.

Lines from 3072 up pass uncorrected and never set ``NOT_READY``. No tables
are loaded for them, so the row and grid macros stay free for table accesses.

``SHORT_LINE`` does not depend on ``CTRL.ENABLE``, on ``NOT_READY`` or on
the line number. The cases below follow from the rule:

* A TLAST beat that also carries TUSER is a line of one beat, line 0 of a
  counted frame, and sets ``SHORT_LINE``, whether or not the block was locked
  before. If the TUSER is early, ``EARLY_FRAME`` is set too.
* The TLAST beat of line ``FRAME_LINES`` - 1 is judged like that of any other
  line.
* Lines from 3072 up are counted, so a short one sets ``SHORT_LINE``.
* A beat that sets ``LONG_FRAME`` ends the lock, so it sets no
  ``SHORT_LINE`` even when it carries TLAST. A short line that ends the frame,
  followed by a beat without TUSER, sets ``SHORT_LINE`` at its TLAST beat and
  ``LONG_FRAME`` at the next beat. Neither bit clears the other.
* A line that an early TUSER cuts off has no TLAST beat and sets no
  ``SHORT_LINE``.
* While the block is not locked, TLAST beats set no ``SHORT_LINE``.

Correction function
-------------------

Sizes
~~~~~

The field widths follow ``KNOTS``.

=======  ============  =============  ============  =========
KNOTS    row field RW  grid field GW  column P PW   shift A
=======  ============  =============  ============  =========
3        10            8              13            11
4        8             6              10            6
5        6             4              8             2
=======  ============  =============  ============  =========

All profile and grid fields are two's complement. Field *k* of a word occupies
bits [W *k* + W - 1 : W *k*] for a field width W, starting at bit 0.

Rounding
~~~~~~~~

Every shift rounds half up in two's complement:

    rnd(x, n) = (x + 2^(n-1)) >>> n for n >= 1, and rnd(x, 0) = x.

All intermediate values are exact integers of whatever width they need.

Profiles and grid
~~~~~~~~~~~~~~~~~

For line *y* and column *c* the inputs are

* the row word of line *y*, with fields R[k],
* the column word of column *c*, with fields P[k] in bits 39:0 and the gains
  ``gain_B`` (bits 47:40), ``gain_G`` (bits 55:48) and ``gain_R`` (bits
  63:56), unsigned,
* the grid nodes N(r, j) = grid word 16 *r* + *j*, with fields G[k] in bits
  23:0.

With *r* = *y* >> 6, *wy* = *y* & 63, *j* = *c* >> 6 and *wx* = *c* & 63, the
correction at knot *k* is

    rc[k] = rnd(R[k] * P[k], A)

    vj[k] = G(r, j)[k] * (64 - wy) + G(r + 1, j)[k] * wy

    vj1[k] = G(r, j + 1)[k] * (64 - wy) + G(r + 1, j + 1)[k] * wy

    C[k] = rc[k] + rnd(vj[k] * (64 - wx) + vj1[k] * wx, 12)

C is in units of a quarter code.

Knot interpolation
~~~~~~~~~~~~~~~~~~

Knot 0 lies at gray level g[0] = ``KNOT.GRAY0``, and knot *k* + 1 at
g[k + 1] = g[k] + 2^s[k], with s[k] = ``KNOT.SHIFTk``. Knots above 1023 are
allowed. For each subpixel of the pixel, with code *v* and gain *gain* of
that color:

* if *v* < g[0], corr = C[0],
* if *v* >= g[KNOTS - 1], corr = C[KNOTS - 1],
* otherwise, for the *i* with g[i] <= *v* < g[i + 1] and f = *v* - g[i],
  corr = C[i] + rnd((C[i + 1] - C[i]) * f, s[i]).

The output code is

    out = min(1023, max(0, v + rnd(corr * gain, 9)))

A gain of 128 is unity.

Tables
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Table
     - Macro
     - Entry
     - AXI4-Lite address
   * - row
     - ``u_row0``, ``u_row1``, ``u_row2``
     - line *y*, 0 to 3071: macro *y* >> 10, word *y* & 1023
     - 0x4000 + 4 *y*
   * - grid
     - ``u_grid``
     - word *w* = 16 *r* + *j*, 0 to 1023
     - 0x8000 + 4 *w*
   * - column
     - ``u_col0``, ``u_col1``
     - column *c*, 0 to 1023: macro *c* & 1, word *c* >> 1
     - 0xC000 + 8 *c* (bits 31:0), 0xC000 + 8 *c* + 4 (bits 63:32)

Row and grid words are 32 bits and are written whole, whatever
``s_axil_wstrb`` holds. Grid bits 31:24 are stored and read back but not used.
A read returns the word held in the macro.

A column word is 64 bits, and its halves are also written whole, whatever
``s_axil_wstrb`` holds. A write of its low half (address bit 2 low) is held
in a staging register in the register domain together with its column, and
answered OKAY at once without a macro access. A write of its high half then
writes the macro:

* if the staging register is valid and holds the same column, all 64 bits are
  written, and the staging register becomes empty,
* otherwise only bits 63:32 are written, by bit mask, and bits 31:0 of the
  macro keep their value. The staging register is left as it was.

A matching high-half write that ends with SLVERR leaves the staging register
valid. A second low-half write replaces the staged one, which is then never
written.
A staged low half is not visible to reads. A read of either half returns that
half of the word held in the macro. The register reset empties the staging
register. The core reset does not.

The column macros are busy in the cycle after every accepted beat, and the
row and grid macros while the line sequencer loads them. A table access waits
for a cycle in which its macro is not busy. If it finds none within 1,024
``clk`` cycles of its arrival at the core, it ends with SLVERR, has no
effect, and sets ``TABLE_TIMEOUT``. With the blanking given above, every
access completes within 528 ``clk`` cycles (480 beats and 48 idle cycles) of
its address handshake.

Tables while video runs
~~~~~~~~~~~~~~~~~~~~~~~

A table write can meet video at any time. Every beat sees either the whole old
word or the whole new one, and the boundary between them is as follows. Let
*a* be the cycle of the write's address handshake and *b* the cycle in which
``s_axil_bvalid`` rises.

========  =======================================  ====================================
Table     uses the old word                         uses the new word
========  =======================================  ====================================
column    beats accepted before *a*                beats accepted after *b*
grid      beats accepted before *a*                beats accepted after *b*
row       lines whose first beat is before *a*     lines whose first beat is after *b*
========  =======================================  ====================================

Between *a* and *b* either word may be seen. Copies that the line sequencer
has already loaded (the row word of the next line and the two grid rows in
the register file) are updated by the write, so a table written during the
vertical blanking applies from line 0 of the next frame, and a table written
after the core reset applies from the first frame.

Registers
---------

The register page lies at 0x0000 to 0x0FFF. Registers honour
``s_axil_wstrb`` byte by byte. Addresses that neither the register table
below nor the table map (Tables) lists (such as 0x1000 to 0x3FFF, 0x7000 to
0x7FFF, 0x9000 to 0xBFFF and 0xE000 to 0xFFFF), inside or outside the page,
read as 0, ignore writes and answer OKAY.
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` are ignored.

=======  ============  ======  ============  ===========================================
Offset   Name          Access  Reset         Fields
=======  ============  ======  ============  ===========================================
0x0000   ``ID``        RO      see fields    [31:16] 0x444D, [15:8] ``KNOTS``, [7:0] 0x02
0x0004   ``CTRL``      RW      0x00000000    [0] ``ENABLE``
0x0008   ``KNOT``      RW      see fields    [9:0] ``GRAY0`` (0), [15:12] ``SHIFT0``,
                                             [19:16] ``SHIFT1``, [23:20] ``SHIFT2``,
                                             [27:24] ``SHIFT3`` (each 8)
0x000C   ``FRAME``     RW      0x00000870    [11:0] ``FRAME_LINES`` (2160)
0x0010   ``STATUS``    RW1C    0x00000000    [0] ``NOT_READY``, [1] ``EARLY_FRAME``,
                                             [2] ``LONG_LINE``, [3] ``LONG_FRAME``,
                                             [4] ``TABLE_TIMEOUT``, [5] ``SHORT_LINE``
0x0014   ``POSITION``  RO      0x00000000    [11:0] current line, [31] ``LOCKED``
=======  ============  ======  ============  ===========================================

Bits that the table gives no field read as 0 and ignore writes.

``ID[7:0]`` gives the revision. This page describes revision 3, whose
``ID[7:0]`` reads 0x02 as revision 2's does. Revision 2 clears the five
outputs of Resets only at the edge at which the reset takes effect.
Revision 1 (0x01) does the same, and its ``STATUS[5]`` is never set, reads
as 0 and ignores writes. Everything else is as given here.

``KNOT`` holds a shift field only for the ``KNOTS`` - 1 intervals. The others
read as 0 and ignore writes. A shift field written with a value above 9
stores 9.

``CTRL``, ``KNOT`` and ``FRAME`` are copied into the core when each TUSER beat
is accepted, and that frame uses the copy from its TUSER beat on. A write
whose ``s_axil_bvalid`` rises before the TUSER beat is accepted applies to
that frame. A write whose address handshake comes after it applies from the
next frame.

``STATUS`` bits are set by the core and cleared by writing 1. An event
happens in the cycle in which its beat is accepted, or for ``TABLE_TIMEOUT``
when the wait ends. A write clears the events that happened before its address
handshake. An event after
``s_axil_bvalid`` rises is never lost. An event and a clear in between may
leave the bit either way. ``POSITION`` gives the line number of the last
accepted beat, and ``LOCKED`` is 1 while lines are counted, that is from a
TUSER beat until a core reset or a ``LONG_FRAME`` event. While ``LOCKED`` is 0
the line field is undefined.

A read of ``STATUS`` or ``POSITION`` returns the state at one ``clk`` edge
between its address handshake and the rise of ``s_axil_rvalid``.

AXI4-Lite port
--------------

The slave serves one transaction at a time. While it is idle, a write whose
address and data have both arrived is served before a read that waits at the
same time. Each ready and valid output comes from a flip-flop. ``READY`` on a
channel may stay low for several cycles after ``VALID`` rises, and the
response follows some cycles after the request, more for a table access than
for a register. A table access that has to wait for its macro can take up to
1,024 ``clk`` cycles.

A table access arrives at the core three ``clk`` cycles after its address
handshake. It is answered SLVERR, with no effect, when the core is in reset
while it is waiting, or when it arrives while the core is in reset. A table
write whose macro access has started completes and is answered OKAY even if
the core reset asserts before the response. A table read whose data has not
been captured when the core reset takes effect is answered SLVERR. The read
data of a SLVERR response are undefined. Register accesses and low-half
column writes, which only fill the staging register, are served in either
case. ``STATUS`` and ``POSITION`` read as 0 while the core is in
reset.

Resets
------

Each reset is synchronized to its own clock on both edges by two flip-flops,
and the logic takes it at the next edge. The reset therefore takes effect at
the third rising edge of its clock after the pin falls, and the third rising
edge after the pin rises is the first at which the logic works again. Both clocks must run while either
reset is low. In ``test_mode`` the synchronizers are bypassed, and each pin
acts at the next rising clock edge (Test, below). The minimum low times
below apply in function.

Five output flip-flops are also cleared directly by their pin, as soon as it
falls: ``s_axil_bvalid`` and ``s_axil_rvalid`` by ``s_axil_aresetn``, and
``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast`` by ``rst_n``. They
stay low until the logic behind them works again.

=====================  ========================  ==============================================
Reset                  Minimum low time          Clears
=====================  ========================  ==============================================
``rst_n``              4 cycles of ``clk``       the pixel pipelines (beats in flight are lost),
                                                 the line sequencer, the register file tags,
                                                 the table engine, the frame copies of
                                                 ``CTRL``, ``KNOT`` and ``FRAME``, ``STATUS``
                                                 and ``POSITION``; the frame
                                                 copies take the reset values
                                                 of the registers
``s_axil_aresetn``     4 cycles of               the AXI4-Lite slave, ``CTRL``, ``KNOT``,
                       ``s_axil_aclk``           ``FRAME`` and the column staging register
=====================  ========================  ==============================================

While the core is in reset no beat is accepted, and table accesses end with
SLVERR as given above. Because ``m_axis_tvalid`` falls with the pin, every
output beat due after ``rst_n`` falls is lost. The beat due at the ``clk``
edge at which the pin falls may or may not appear. Beats presented in the
three cycles after ``rst_n`` rises may or may not be accepted. The tables in
the macros keep their contents through both resets.

``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` go low at the
edge at which the register reset takes effect and stay low while the register
domain is in reset. ``s_axil_bvalid`` and ``s_axil_rvalid`` are low from the
moment the pin falls until the register logic works again. A table
access that the core has not started is dropped, and one that it has started
completes without a response. Video goes on with the frame copies that the
core holds, and the next TUSER beat copies the reset values.

Both resets together give a block with empty pipelines, a line count that is
unknown until the first TUSER, reset register values and unchanged tables.

Test
----

The block has full scan: every flip-flop but the unused spares sits on one of
eight chains (doc/integration.rst, Scan). A stuck-at pattern is applied in
three steps, load, capture and unload, and the unload of one pattern is the
load of the next. The tester keeps to the following rules.

==================  ===========================  ===========================  ===========================
Pin                 Load and unload (``shift``)  Capture cycle (``capture``)  Changes
==================  ===========================  ===========================  ===========================
``test_mode``       1                            1                            only with both clocks
                                                                              stopped low
``scan_en``         1                            0                            in the input window
``clk``,            one pulse a cycle            one pulse                    both pins together
``s_axil_aclk``
``rst_n``,          1                            1 or 0, as the pattern       in the input window
``s_axil_aresetn``                               gives
``scan_in``         chain data                   don't care                   in the input window
other inputs        held                         as the pattern gives         in the input window
outputs             ``scan_out`` strobed         strobed                      strobed 10 ns before the
                                                                              next clock arrival
==================  ===========================  ===========================  ===========================

- Clocks. A tester cycle is 40 ns (25 MHz). Both clock pins carry the same
  waveform in every cycle of load, capture and unload: rising at 0 and
  falling at 20 ns, with the rising edges at most 0.10 ns apart at the pins.
  No cycle pulses one clock alone. Both domains capture at the same edge, so
  every path between them is a single-cycle path of 40 ns.
- Input window. Every input, ``scan_en`` and both resets included, changes
  only between 0 and 10 ns after the mean arrival of its clock at the
  block's registers, and holds until the next window (doc/integration.rst,
  Clocks, gives the arrivals). Every output is strobed 10 ns before the next
  such arrival. ``scan_en`` falls in the window after the last load edge and
  rises in the window after the capture edge.
- Resets. In ``test_mode`` the synchronizers are bypassed, and each pin acts
  at the next rising clock edge, with no minimum low time. A pin low in the
  capture cycle makes every flip-flop that its reset clears take its reset
  value at the capture edge, and a pin high leaves them to their functional
  next state. ``s_axil_aresetn`` also reaches the table engine and
  ``STATUS`` in the core domain. The reset flip-flops take the pin at their
  data pins, with setup and hold timed in mode ``capture`` from the input
  window. The synchronizers' first stages capture the pins as well. The five
  output flip-flops of Resets are also cleared directly by their pin. A pin low
  in the capture cycle clears them as soon as it falls, and the release of
  their clear is timed in mode ``capture`` by recovery and removal from the
  input window. Both pins are high throughout load and unload, so the clears
  are inactive while shifting.
- Clock gates. Each clock gate is open in load and unload, since
  ``scan_en`` is its test enable. In the capture cycle a gate passes the
  capture edge only if its functional enable, computed from the loaded
  state, is 1, and flip-flops behind a closed gate keep their loaded value.
- Outputs. Every output comes from a flip-flop, so in the capture cycle the
  outputs show the loaded state, except that the five outputs that a reset
  pin clears directly (Resets) are low while that pin is low.
- SRAMs. The six macros are clocked on ``clk`` in every cycle and are read or
  written as the state then in the flip-flops selects: in load and unload by
  the bits passing through the chains, in the capture cycle by the pattern.
  The tester sets neither their contents nor their read data. The read data
  at the capture edge are those of the access at the last load edge. They
  reach only the 430 flip-flops below, which a test generator must treat as
  unknown in the capture cycle, with each macro as a black box. Scan does not
  test the macros nor the logic that only feeds their inputs. Those are
  tested in function, by writing and reading back every word of the tables
  over the AXI4-Lite port.

  ==============================================  =========================================
  Unit                                            Flip-flops that capture macro read data
  ==============================================  =========================================
  ``u_lane0``, ``u_lane1``                        ``r3_profile``, ``r3_gain``
  ``u_sequencer``                                 ``row_capture``, ``grid_capture``
  ``u_axil``                                      the six ``u_engine.u_capture_*`` banks
  ==============================================  =========================================

- Tables. Load and unload write the macros at random, so every table must be
  loaded again after a test.
- Entering and leaving test. ``test_mode`` changes only while both clocks are
  stopped low, at least 40 ns before the next rising edge. Its own path is
  not timed, and the bypass can pulse both resets while it switches. To leave
  test, hold both reset pins low with ``scan_en`` low for two pulses of both
  clocks, which clears every reset flip-flop and both synchronizer stages.
  Then stop both clocks low, lower ``test_mode``, and keep both resets low for
  their minimum time with both clocks running.

Mode ``shift`` of the constraints times load and unload, and mode
``capture`` the capture cycle (doc/plan.rst, Clocks and modes).
