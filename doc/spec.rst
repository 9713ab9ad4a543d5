BICHIR-PLS specification
========================

BICHIR-PLS is the pixel local storage (PLS) and format engine of one shader core of a
tile-based GPU. It holds two tile buffers of 32 x 32 pixels with 128 bits a pixel, converts
between the shader's FP32 or int32 channels and the stored formats, and moves tiles between
the buffers and the L2 over AXI4 while shading goes on in the other buffer. It is built in
ASAP7 for 1.06 GHz as two levels: the top ``pls_top`` and the partition ``pls_part``, which
is placed four times as ``u_part0`` to ``u_part3``. Each partition owns one pixel of every
2 x 2 quad.

The ports, registers and format rules are given in *BICHIR-PLS interface*. The units are
described in *BICHIR-PLS partition*, *BICHIR-PLS top*, *BICHIR-PLS tile engine* and
*BICHIR-PLS format converters*. The floorplan is in *BICHIR-PLS floorplan* and the port
budgets of the partition in *BICHIR-PLS partition budgets*. The protocol models of the issue
pipeline and the links are in *Protocol models*, the test plan in *BICHIR-PLS verification*,
the review findings in *BICHIR-PLS design review*, and what integration must know in
*BICHIR-PLS integration notes*.

Block diagram
-------------

A quad request enters at the west edge, is registered, bound to its descriptor and shading
buffer, and is steered lane by lane to the four partitions over registered links. Each
partition packs its lane into the stored format, checks the pixel's busy state, arbitrates
for the bank, reads or writes its SRAM, unpacks a read, and queues the response. The top
merges the four lanes back into one response at the west edge. The tile engine reads or
writes whole buffers through the same partitions over their tile ports, converts each pixel
between the variable's format and the surface format, and moves the surface over AXI4.

.. list-table:: Main units
   :header-rows: 1

   * - unit
     - level
     - contents
   * - shader port
     - top
     - port registers, two-entry skid buffers on request and response, descriptor lookup
   * - steering, tag queue
     - top
     - lane rotation, lane enables, buffer bit, request credits, fan-out
   * - merge
     - top
     - per-partition response buffers, rotation back, response register
   * - register file
     - top
     - AXI4-Lite slave, 16 descriptors, BUF_SEL, tile-job registers, STATUS
   * - tile engine
     - top
     - sequencer, framebuffer converter, reorder, gearbox, store and load queues on four
       ``fakeregfile_128x64``, AXI4 master
   * - partition
     - ``pls_part``
     - input queue, pack, issue with busy check and bank arbiter, four ``fakeram_256x64``,
       RMW merge and write-back, unpack, output queue, tile port

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - used by
   * - ``clk``
     - input port
     - 0.943 ns
     - everything but the register interface
   * - ``clk_lite``
     - ``clk`` divided by 2 in ``pls_clock_div``, bypassed to ``clk`` when ``test_mode`` is 1
     - 1.886 ns
     - AXI4-Lite slave and register file
   * - ``axil_clk``
     - ``clk_lite`` forwarded to the output port ``axil_clk``
     - 1.886 ns
     - the AXI4-Lite master outside, whose port budget counts against it

``clk_lite`` is synchronous to ``clk``. Paths between the two are timed as single-clock
paths over one ``clk`` period and need no synchronizer. The divider is held in its low
phase while the core domain is in reset, so the two clocks always start in the same phase.

There are two reset domains, each entered through a two-flop synchronizer
(``pls_reset_sync``) and distributed as a registered synchronous reset, because ASAP7 has no
scan flop with an asynchronous reset. ``rst_n`` resets the core domain and is the ARESETn of
the L2 link. ``axil_rst_n`` resets the register interface and is the ARESETn of the register
link. What each does alone is given in *BICHIR-PLS interface*, section "Reset of one domain
alone". The synchronizer stages are scanned like every other flop, so in scan test each
domain's reset is set through its chain, and the raw pin reaches only the first stage.

.. list-table:: Timing modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - checked
   * - ``func``
     - 0
     - 0
     - ``clk`` 0.943 ns, ``clk_lite`` and ``axil_clk`` 1.886 ns
     - setup and hold
   * - ``shift``
     - 1
     - 1
     - ``clk`` 10 ns, divider bypassed
     - setup and hold
   * - ``capture``
     - 0
     - 1
     - ``clk`` 10 ns, divider bypassed
     - hold

The capture mode is needed because the bypass makes the register interface's clock arrive
earlier than in ``func``. A path from a register-file flop to a core flop that meets hold in
``func`` by a few picoseconds can then fail hold in the capture cycle of a scan test. Hold is
repaired and signed off in all three modes at the SS and FF corners.

Every flop is on a scan chain. Clock gates are ASAP7 integrated clock-gating cells behind
``pls_clock_gate``, with the test enable driven by ``scan_en``.

Pixel mapping
-------------

The shader addresses a quad by ``q[7:0]`` (column in bits 3:0, row in bits 7:4) and a lane
by ``l = x[0] + 2*y[0]``. Pixel ``(x, y)`` belongs to partition ``p = (sum of the base-4
digits of 32*y + x) mod 4``, after the conflict-free memory partition scheme of *FFT
Processor Design for OFDM Systems*, section 3.1. Every quad and every aligned run of four
pixels in a row then falls on four different partitions. For lane ``l`` of quad ``q``:

.. code-block:: text

   s = (2*q[0] + q[1] + 2*q[2] + q[3] + q[4] + 2*q[5] + q[6] + 2*q[7]) mod 4
   p = (l + s) mod 4

Steering rotates the lanes by ``s`` and the merge rotates them back. The tile engine uses the
same function (``pls_pkg::quad_rotation``). Inside a partition a pixel is addressed by its
quad index, and bank ``2*b + h`` holds bits ``64*h + 63`` to ``64*h`` of buffer ``b``.

Request pipeline and latency
----------------------------

Edges are counted from the acceptance edge of a read on the shader port (edge 0, which loads
the port register), with ``sh_rsp_ready`` at 1 and no tile access on the bank.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - level
   * - 0
     - port register, with the descriptor and shading buffer bound
     - top
   * - 1
     - steering register, which drives the request link
     - top
   * - 2
     - partition input register
     - partition
   * - 3, 4
     - pack stages A and B (a read passes through)
     - partition
   * - 5
     - SRAM input latch, driven by the issue logic directly
     - partition
   * - 6
     - SRAM read data
     - partition
   * - 7, 8
     - unpack stages A and B; B is the output-queue head, which drives the response link
     - partition
   * - 9
     - response register at the port, with the merge in front of it
     - top

A read is therefore offered at edge 9, or at edge 10 for a four-channel format when
``CONV_CH`` is below 4. The limit is 11. The longest link, from the west strip to
``u_part3``, is buffered and not registered.

A write that covers whole 64-bit words (a variable of 8 or 16 bytes) is a plain write. A
narrower write is a read-modify-write (RMW): the word is read at issue, merged on the SRAM
output with the packed bytes, and written back in the next cycle, which the RMW reserves on
its bank. The pixel and bank of an RMW whose write-back is pending are busy, and any later
request to that word is held at issue. The busy check and the grant it gates finish in one
cycle. Per bank and cycle the arbiter grants an RMW write-back, then the shader pipeline,
then the tile port. Once the tile port has waited 6 cycles, new shader issues to that bank
are blocked, so a tile access waits at most 8 cycles.

Throughput
----------

At ``CONV_CH`` = 4 the port takes one quad read or plain write per cycle for every format,
and one quad RMW every two cycles, to one pixel or to many. At ``CONV_CH`` below 4 a
four-channel format takes two cycles per quad, since pack and unpack each make two passes.
Tile traffic moves one 128-bit pixel per cycle alongside shading in the other buffer, because
the tile engine issues each aligned group of four pixels in partition order and each
partition sees one pixel every four cycles.

Buffer ownership
----------------

The top counts the requests in flight for each buffer, from acceptance to the response
handshake. The shading buffer is BUF_SEL as it stands at acceptance. A BUF_SEL or
descriptor write applies to requests accepted after its B response. A tile pass on buffer
``b`` moves no data until ``b`` has no request in flight, and a store or load of one buffer
runs while shading continues on the other.

Error behaviour
---------------

.. list-table::
   :header-rows: 1

   * - condition
     - outcome
   * - request to a variable whose descriptor is invalid
     - ``sh_rsp_err``, zero data, no storage change
   * - descriptor write with a bad format, channel code, alignment or overrun
     - SLVERR, register unchanged
   * - AXI4-Lite write with a partial strobe
     - SLVERR, nothing changed
   * - AXI4-Lite access to an unmapped address
     - DECERR, reads return 0
   * - tile start while busy, or with an invalid surface format or descriptor
     - SLVERR, no job
   * - L2 response with an error code or an unexpected ID
     - STATUS.error; the job runs to its end
   * - core reset during a tile job
     - the job ends, STATUS.aborted, never restarted

Power and layers
----------------

Partitions route signals on M1 to M6 and carry their grid up to M6, with power pins on M6.
The top routes signals up to M7 and owns the M8 and M9 grid, which joins the partitions'
M6 pins through M7. The static IR-drop limit of 3% is shared out as 1% within a partition
and 2% at the top, since the drops add. IR analysis assumes 3.0 mW for each
``fakeram_256x64`` and 2.0 mW for each ``fakeregfile_128x64``. The top's analysis loads each
placed partition with the power of its own sign-off run, SRAMs, logic and clock included,
at its M6 pins, so the top grid carries the whole block's current.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - planned size
     - ceiling
     - SLVT share
   * - ``pls_part``, ``CONV_CH`` 4
     - 10,058 cells
     - 44,000
     - at most 28%
   * - ``pls_top`` (own logic)
     - 27,810 cells
     - 36,000
     - at most 28%

The planned sizes are the cell counts at synthesis, macros included, given in *Synthesis cell
counts and the converter count*. The top's count holds the partitions as black boxes.

The number of channels converted per cycle in each partition, ``CONV_CH``, sets the
partition's size. It is 4 and may be 2 to 4. At 2 the partition has 8,355 cells, so each
channel of pack and unpack costs about 850 cells.

The first estimate planned 22,000 cells a partition and 18,000 at the top. It was given
without a breakdown by unit, here or in *BICHIR-PLS partition* and *BICHIR-PLS top*, so no
unit can be named that it counted and the design does not need. Nothing was cut from the
function or added to it to approach the estimate.

RTL freeze
----------

The RTL is frozen at the commit that declares it in the README, together with the outline,
the notch and the pin sides below. After the freeze an RTL change needs a reason from a
report, a review or a failing test, and is recorded in the run records.

.. list-table::
   :header-rows: 1

   * - item
     - frozen value
   * - ``pls_top`` outline
     - L of 383.616 x 254.880 um, the northeast quarter notched from the corner at
       (191.808, 127.440) um
   * - ``pls_part`` outline
     - 105.408 x 86.400 um
   * - ``pls_top`` pin sides
     - shader port, ``clk`` and ``rst_n`` on the west edge; L2, register interface,
       ``axil_clk``, ``axil_rst_n`` and test pins on the south edge west of the notch corner
   * - ``pls_part`` pin side
     - the north edge of the unflipped partition (the south edge of ``u_part0``, which is
       placed flipped)

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - module
     - change
     - reason
     - record
   * - ``pls_clock_div``
     - the select of ``clk_div`` is an ``INVx2`` and an ``AO22x2`` of the kit in place of
       ``test_mode ? clk : divided``; the function is unchanged
     - the synthesized select kept a consensus term through which timing saw ``clk`` reach
       ``clk_lite`` in ``func``, and hold repair padded about 2,100 paths for it
     - *Hold buffers, clock balance and margins* (``top-route-3``)
   * - ``pls_regs``, ``pls_axi_master``, ``pls_tile_engine``, ``pls_top``
     - ECO 1 for release 1.1: ``TILE_PITCH`` bits 19:4 and the 16-bit row step, ``ID``
       0x504C5302. Made as patches on the released RTL and as an ECO on the routed 1.0 top
       (section *ECO 1: TILE_PITCH bits 19:4*); the released RTL itself is unchanged
     - release 1.0 cannot store or load a tile of a surface whose rows are longer than
       65,520 bytes, such as 7,680 or 8,192 pixels of 16 bytes
     - *ECO 1 on release 1.0* (``eco-1``)

ECO 1: TILE_PITCH bits 19:4
---------------------------

Release 1.0 holds the row pitch of a tile job in ``TILE_PITCH`` bits 15:4, so a job steps at
most 65,520 bytes from one row to the next. A surface 7,680 pixels wide with 16-byte pixels
has rows of 122,880 bytes, and one 8,192 pixels wide 131,072 bytes; release 1.0 cannot store
or load a whole tile of either. ECO 1 widens the field. It is made on the routed 1.0 top as a
functional ECO, and released as 1.1. Nothing else changes: no port, pin, clock, mode or
partition, and the partition stays the released ``part-route-3`` layout.

Register change
~~~~~~~~~~~~~~~

- ``TILE_PITCH``: the row pitch in bits 19:4 (at most 1,048,560 bytes); bits 31:20 and 3:0
  read 0; reset 0; written only while not busy, as before (a write while busy gets SLVERR
  and changes nothing).
- The AXI4 master's row step adds the 16-bit pitch: ``next_row + {20'd0, row_pitch}``. Row
  addresses stay 40 bits and wrap at 2^40, as in 1.0: a job whose row ``base + r x pitch``
  passes 2^40 - 1 goes on at ``(base + r x pitch) mod 2^40``. Bursts inside a row keep to
  4 KB pages as before, so no burst crosses the wrap. The job is not refused.
- ``ID`` reads ``0x504C5302`` (1.0: ``0x504C5301``).

Registers and gates touched
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Names are those of the 1.0 netlist. The design changes only in the register interface
``u_regs`` and the AXI4 master ``u_tile.u_axi``.

.. list-table::
   :header-rows: 1

   * - group
     - 1.0 registers whose input changes
     - new flops
     - new logic (before repair)
   * - A: ``job_pitch[19:16]``
     - none
     - 4, ``SDFHx1``, ungated ``clk_lite`` (the leaf of ``job_pitch[15]``); the load enable
       is a multiplexer at D, as for bits 15:4
     - per bit an ``AO32`` (load ``write_data`` or hold, the reset term shared with bit 15)
       and an inverter for the true output: 8
   * - B: ``row_pitch[15:12]``
     - none
     - 4, ``SDFHx1``, behind the row clock gate ``u_tile.u_axi.u_row_gate`` (the leaf of
       ``row_pitch[11]``); D holds while busy and loads ``job_pitch[19:16]`` while idle,
       as for bits 11:0
     - per bit an ``AO32`` and an inverter: 8
   * - C: row step
     - ``next_row[35:12]`` (24 flops)
     - none
     - the 1.0 input ``d`` of each of these flops, which is ``busy ? next_row +
       row_pitch[11:0] : base``, passes one ``XOR2`` with a correction ``f`` before the
       flop, so that ``d ^ f = busy ? next_row + row_pitch : base``. ``f`` comes from flop
       outputs alone: the 1.0 carry into bit 12 by lookahead from ``next_row[11:0]`` and
       ``row_pitch[11:0]``, the addend ``a = row_pitch[15:12] & busy``, and for bits 35:16
       one increment when the new carry into bit 16 is 1 and the 1.0 one was 0: 139
   * - D: read data
     - ``s_axil_rdata[19:16]``, ``s_axil_rdata[1:0]``
     - none
     - the address decode of ``TILE_PITCH`` (one ``AND3`` of 1.0 decode terms), an ``AND2``
       with the read strobe, an ``AO21`` a bit adding ``job_pitch[19:16]``; for ``ID``
       bit 0 cleared and bit 1 set under the 1.0 decode of address 0x00: 9

The correction in group C sits behind the 1.0 carry chain, whose upper bits have the least
slack of the row step in 1.0 (+55.6 ps at ``next_row[35]``, +71.2 ps at ``next_row[34]``,
SS, ``func``). A first form that added ``a`` to ``d`` with an adder and an increment on ``d``
put about 200 ps behind that chain and missed by 186 ps, so no bit of ``d`` enters a carry
here, and ``d`` meets only the last ``XOR2``. Because ``a`` is 0 whenever the flop loads
``base``, the correction is 0 then too.

In all 8 flops and 172 cells, each with a new output net, and 96 1.0 nets whose pins change
(new loads or a moved load), so 268 nets are routed again, and a few neighbours that the
router moves to make room. No 1.0 cell is removed or moved, and no 1.0 register changes its
clock. The new cells are placed at the mean place of the pins they join and legalized
with every 1.0 cell locked. On the ends that the change reaches, setup is met by giving the
data cells of each end's worst path their SLVT twin (same footprint and pins, so no wire
changes) until every such end has 30 ps at SS; hold is padded with the kit's delay cells
where an end is under 10 ps. The ECO's run record lists the cells, the 1.0 nets whose pins
changed and the cells that changed flavour.

Clock and scan
~~~~~~~~~~~~~~

- Clock: the new flops join the leaf nets of the flops they extend (``job_pitch[15]`` on the
  ``clk_lite`` tree, ``row_pitch[11]`` under ``u_row_gate``); no clock buffer or gate is
  added. Leaf loads grow by four sinks each.
- Scan: both 1.0 neighbours sit on the top's chain 10 (``scan_in[10]``, 2,210 flops). The
  four ``job_pitch`` flops go in after ``job_pitch[15]`` and the four ``row_pitch`` flops
  after ``row_pitch[11]``, in bit order, each on the scan enable of its neighbour. The scan
  inputs of the two 1.0 flops that followed them (``job_base[14]`` and ``next_row[24]``)
  move to the last new flop of each group. Chain 10 becomes 2,218 flops long and still
  inverts once a flop. Test patterns for the chains are not part of this project, so none
  are regenerated.
- The ``clk_lite`` path: ``job_pitch`` is written on ``clk_lite`` and ``row_pitch`` loads it
  on every ``clk`` edge while no job runs. Both clocks come from ``clk``, so the path is an
  ordinary synchronous path of one ``clk`` period, timed in every mode at both corners as in
  1.0, with no exception.

Tests
~~~~~

- Bench (on the patched RTL): runs ``test=pitch`` and ``test=pitch_hold`` (*BICHIR-PLS
  verification*, section "ECO 1 (release 1.1)"), with every 1.0 run, the four-state runs and
  14 hand-made mutants of the changed lines; the mutants of the sign-off draw are drawn from
  the patched RTL.
- Netlist: the changed netlist is proved equal to the resynthesized patched RTL and to the
  patched RTL (sign-off's ``equiv`` and ``rtl``).
- Layout: sign-off of the ECO top with its frozen table (ports, pins, pin order, outline,
  placement, clock tree except the eight new sinks), flat timing and the clock balance at SS
  and FF, the hold-buffer trace, the scan shift of every chain with chain 10 at 2,218 flops,
  and the four-state run; margins as in 1.0 (flat setup at least +20 ps, flat hold at least
  +5 ps).
