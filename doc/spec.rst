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
domain's reset is set through its chain, and the raw pin reaches only the first stage (from
release 1.2 ``rst_n`` also reaches the gates of the three L2 valids, section *ECO 2: L2 reset
entry and STATUS*, and from release 1.3 the gates of the shader port's ready and response
valid, and ``axil_rst_n`` those of the register link's readies and valids, section *ECO 3:
shader port and register link reset entry*).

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
the port register), for a read that meets the conditions of *BICHIR-PLS interface*, section
"Latency and throughput": ``sh_rsp_ready`` held at 1, no request ahead of it in flight that
takes more than one partition cycle, and no tile traffic on a partition bank that it or a
request ahead of it in flight uses.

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
``CONV_CH`` is below 4. The limit is 11 under these conditions; the same section of the
interface gives why a read behind other requests can wait longer. The longest link, from the
west strip to ``u_part3``, is buffered and not registered.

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
descriptor write applies to requests accepted after the ``clk`` edge at which its B response
is offered (*BICHIR-PLS interface*, section "Descriptors and the shading-buffer select"). A
tile pass on buffer ``b`` moves no data until ``b`` has no request in flight, and a store or
load of one buffer runs while shading continues on the other.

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
   * - AXI4-Lite write with a partial strobe to a mapped address
     - SLVERR, nothing changed
   * - AXI4-Lite access to an unmapped address
     - DECERR whatever the strobes, nothing changed, reads return 0
   * - tile start while busy, or with an invalid surface format or descriptor
     - SLVERR, no job
   * - L2 response with an error code or an unexpected ID
     - STATUS.error; the job runs to its end
   * - core reset during a tile job
     - the job ends, STATUS.aborted, STATUS.error kept, never restarted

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
   * - ``pls_top``, ``pls_regs``
     - ECO 2 for release 1.2: the L2 valids gated with ``rst_n`` and the synchronized
       reset, STATUS.busy held through the cycle in which done is seen, ``ID`` 0x504C5303.
       Made as patches after ECO 1's and as an ECO on the routed 1.1 top (section *ECO 2:
       L2 reset entry and STATUS*)
     - in 1.0 and 1.1 the L2 valids can be high while ``rst_n`` is low, a short core reset
       can let the L2 take a burst that the core forgets, and one STATUS read after a
       register reset during a job returns neither busy nor done
     - *ECO 2 on release 1.1* (``eco-2``)
   * - ``pls_top``, ``pls_shader_in``, ``pls_lite_cross``, ``pls_regs``
     - ECO 3 for release 1.3: the shader port's ready and response valid gated with ``rst_n``
       and the synchronized reset, the register link's readies and valids with
       ``axil_rst_n`` and its synchronized reset, STATUS.error held with done, ``ID``
       0x504C5304. Made as patches after ECO 2's and as an ECO on the routed 1.2 top (section
       *ECO 3: shader port and register link reset entry*)
     - in 1.0 to 1.2 a short core reset can let the shader port take a request that the
       core's reset drops, the register link's valids can be high while ``axil_rst_n`` is
       low, and a register reset during a failing job can leave done without error
     - *ECO 3 on release 1.2* (``eco-3``)
   * - none (layout only)
     - ECO 4 for release 1.4: groups of spare cells in free sites of ``pls_part`` and
       ``pls_top``, tied off and unused, as placement ECOs on the routed 1.3 databases of both
       levels (section *ECO 4: spare cells*); the function is unchanged
     - neither level of 1.3 holds a spare cell, so any later fix would change the base layers
       of both; the reserve lets the next fix be made in metal only
     - *ECO 4 on release 1.3* (``part-eco-4``, ``eco-4``)
   * - none (layout only)
     - ECO 5 for release 1.5: power recovery on the routed 1.4 databases of both levels,
       traced hold chains out, cells to smaller drives, the kit's delay cells or slower
       thresholds in their own sites, and the top's clock leaves (section *ECO 5: power
       recovery*); the function is unchanged
     - most paths of 1.4 hold far more slack than the margins need, and each milliwatt of the
       engine counts ten times in the GPU
     - *ECO 5 on release 1.4* (``part-eco-5``, ``eco-5``)
   * - ``pls_top``, ``pls_clock_gate``
     - the 1.12 GHz grade, release 2.0: the L2 valids and the register link's readies and
       valids driven by kit ``AND2x2_ASAP7_75t_SL`` cells (``u_reset_gate_*``) whose second
       input is the reset pin, a kit ``BUFx6f_ASAP7_75t_SL`` behind each of them and behind
       the shader port's ready and response valid, and the clock gates' cell
       ``ICGx2_ASAP7_75t_SL``. Made as
       patches on a copy of the 1.5 sources (section *1.12 GHz grade*); the released RTL and
       1.5 are unchanged, and the function is unchanged
     - at 892 ps synthesis folded ``axil_rst_n`` into an ``AND4`` and the path took 85 ps
       against a bound of 42 ps; the RVT clock gate's setup was the largest item of the L2
       wready path to the store queue's read gate
     - *1.12 GHz grade* (``grade-1120``)
   * - ``pls_regs``
     - ECO 6 for releases 1.6 and 2.1: a write to ID or STATUS answered with SLVERR, ``ID``
       0x504C5305. Made as patches after ECO 3's (and the grade's) on copies of both grades'
       sources, and as a metal-only ECO with the spare groups on the routed 1.5 and 2.0 tops
       (section *ECO 6: metal-only change*)
     - a driver that writes ID or STATUS by mistake saw OKAY
     - *ECO 6 on releases 1.5 and 2.0* (``eco-6``, ``grade-eco-6``)
   * - ``pls_top``
     - ECO 7 for releases 1.7 and 2.2: the register file is reset by ``axil_rst_n``
       synchronized on ``clk`` as well as on ``clk_lite``. Made as a patch after ECO 6's on
       copies of both grades' sources, and as an ECO on the routed 1.6 and 2.1 tops (section
       *ECO 7: register file reset at power-up*)
     - in 1.0 to 1.6 and 2.0 to 2.1 the register file can meet its first ``clk_lite`` edge
       after power-up before its reset has acted, and start a tile job from its power-up state
     - *ECO 7 on releases 1.6 and 2.1* (``eco-7``, ``grade-eco-7``)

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

ECO 2: L2 reset entry and STATUS
--------------------------------

Releases 1.0 and 1.1 have two faults at reset that an integrator cannot design around.
``rst_n`` is the ARESETn of the L2 link, yet the core enters reset five or six ``clk``
cycles after the pin falls, while the L2 resets with the pin. Until then
``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` can be high while ARESETn is low,
which AXI4 forbids, and a pulse of four to six cycles can end at the L2 before it starts in
the core: the L2 then takes a read burst that the core forgets, and the burst's beats
overflow the load queue. Second, after ``axil_rst_n`` during a job, the STATUS read in the
``clk_lite`` cycle in which the job's end is seen returns neither busy nor done, so a driver
that polls busy and then reads done takes a finished job for an aborted one. ECO 2 fixes
both on the routed 1.1 top and is released as 1.2. Nothing else changes: no port, pin,
clock, mode or partition, and the partition stays the released ``part-route-3`` layout.

Behaviour
~~~~~~~~~

- The three valids are the core's valids ANDed with ``l2_open = rst_n & stage2 & late``,
  where ``stage2`` is the core reset synchronizer's second stage (``core_rst_sync_n``) and
  ``late`` the second distribution register (``core_rst_late_n``). The pin term makes them
  low from the cycle in which ``rst_n`` falls; the register terms keep them low after the
  pin rises until the core's registers hold their reset values.
- Let the synchronizer take the pin low at ``P`` consecutive edges, the first being edge 1.
  ``stage2`` is low from edge 2 to edge ``P + 2``, ``late`` from edge 4 to edge ``P + 4``,
  ``core_rst_n`` from edge 5 to edge ``P + 5``, and every core register holds its reset
  value from edge 6 to edge ``P + 6``. For ``P`` of 2 or more the pin is still low at edge 2,
  ``stage2`` is still low at edge 4 and ``late`` at edge 6, so ``l2_open`` is low without a
  gap from the fall to edge ``P + 4`` and the registers hold the valids low from edge 6 to
  edge ``P + 6``. After that a valid rises at the earliest one edge later, once the core
  runs. No AR or AW handshake therefore takes place from the fall until the core has left
  reset. Without ``late`` the same would need ``P`` of 4, and without ``stage2`` a pin low
  until edge 4; the first distribution register adds nothing and is left out.
- A pulse of four cycles, the general minimum, gives ``P`` of at least 3 even when the first
  stage loses its first edge to metastability, so it is safe with a cycle to spare. A pulse
  the synchronizer takes at one edge only, or never, is outside the interface: the first
  leaves a cycle with the link open between the pin's rise and ``stage2``'s fall, and the
  second resets the L2 and not the core.
- The first synchronizer stage is left out of ``l2_open``: it may be metastable, and at
  each change of the pin another input of the gate is already low (the pin at the fall,
  ``stage2`` at the rise), so the gate's output does not follow it.
- The core itself is unchanged. While a valid is gated its register may see the L2's ready
  and take the handshake as done; the core's reset follows within six cycles and clears
  that state, and the L2, in reset with the pin, has taken nothing.
- STATUS.busy is ``busy_flag | busy_held | done_held``. After a register reset during a
  job, ``busy_flag`` is 0, ``busy_held`` follows the job and falls on the same ``clk``
  edge on which ``done_held`` rises, and ``done_flag`` is set one ``clk_lite`` edge later.
  With the new term STATUS reads busy in that cycle and done from the next one, so no read
  returns neither. In every other case ``busy_flag`` is 1 while ``done_held`` is 1 at a
  ``clk_lite`` edge, so the term changes nothing there; it also reaches the TILE_PITCH
  write refusal and STATUS.aborted, which read the same ``busy``.
- ``done_held`` holds until the register file has taken it: its next state at a middle edge
  is ``done_early | job_done | (done_held & ~done_flag)``. In 1.1 it is high for one
  ``clk_lite`` cycle, so a job that ends while the register interface is in reset leaves
  ``done_flag`` at 0, and once the interface leaves reset every read returns neither busy
  nor done. In 1.2 ``done_held`` waits, STATUS reads busy through it, and done from the
  ``clk_lite`` edge after the register file is out of reset. In every other case
  ``done_flag`` is set at the first ``clk_lite`` edge after ``done_held`` rises, so the term
  keeps ``done_held`` for no longer than in 1.1. No start can clear ``done_flag`` while
  ``done_held`` is 1, since ``busy`` is 1 then and refuses it.
- ``ID`` reads ``0x504C5303`` (1.1: ``0x504C5302``, 1.0: ``0x504C5301``).
- ``rst_n`` must be free of glitches. A pulse that no edge samples, or only one, leaves the
  core running while the gated valids were low for a moment, and a handshake that the core
  took in that moment is lost; such pulses are outside the interface in every release.

Registers and gates touched
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Names are those of the 1.1 netlist. No flop is added, and no 1.1 register changes its
clock. The next-state functions that change are those that read ``busy`` (the STATUS bit of
the read data, STATUS.aborted, the write responses and the registers whose writes busy
refuses, among them the start), ``done_held``'s, and ``s_axil_rdata[0]``'s for ``ID``.

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 nets and pins
     - new cells
   * - A: synchronized reset open
     - the ``QN`` nets of ``u_core_reset.stage2`` and ``core_rst_late_n`` gain a load
     - one ``NOR2x2`` beside the reset registers
   * - B: valids
     - each valid's port buffer (``rebuffer60500``, ``rebuffer60501``,
       ``rebuffer59983``) keeps its input and drives a new net; ``rst_n`` gains a load
     - a ``BUFx12f`` at the ``rst_n`` pin, and for each valid an ``AND3x1`` (reset, valid,
       synchronized open) and a ``BUFx6f`` that drives the port, both beside the pin: 7
   * - C: STATUS.busy
     - ``busy`` is the ``OR2`` ``_29017_`` of ``busy_flag`` and ``busy_held``, and
       STATUS.aborted's next state reads its complement at ``_29099_`` pin ``B3``; both pins
       move to new nets. ``busy_held``'s own hold multiplexer and scan output keep the flop
     - a ``NAND2x1`` and an ``AND2x2`` of the ``QN`` nets of ``busy_held`` and ``done_held``
       (``busy_held | done_held`` and its complement): 2
   * - D: ID
     - ``s_axil_rdata[0]``'s D pin moves to a new net
     - one ``AO21`` that sets bit 0 under the 1.0 decode of a read of address 0x00, with the
       read strobe and the decode on its AND inputs and the 1.1 D on its OR input
   * - E: ``done_held``
     - its D is the inverse of the ``OA332`` ``_47079_``, whose pins ``A2`` and ``A3`` read
       ``job_done``'s complement; both move to a new net, and the ``OA332``'s reset and
       enable terms stay
     - an ``INVx1`` for ``done_flag`` and an ``OA21x2`` that gives the complement of
       ``job_done | (done_held & ~done_flag)``: 2

In all 13 cells, each with a new output net, three more new nets between the old port
buffers and the gates, and 14 1.1 nets whose pins change, so 30 nets are routed again with
a few neighbours that the router moves. Each gate's inputs were chosen from the traced
polarity of the ``QN`` nets, and the netlist change is proved against the RTL. The new cells
of groups A, C, D and E are placed at the mean place of the pins they join, those of group B
at the pins, and all are legalized with every 1.1 cell locked. Setup and hold are then met on every end that the change reaches,
found through its whole fan-out, as in ECO 1: SLVT twins on the worst paths up to 30 ps at
SS, and delay cells where hold is under 10 ps.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` to the three valids is a path from an input to outputs, new in this block. In
  ``func`` the GPU's reset controller is taken to launch ``rst_n`` on ``clk`` and to reach
  the pin within 300 ps, and the L2 takes the valids with the L2 port's 470 ps. The path
  gets ``set_max_delay 615 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports
  {m_axi_arvalid m_axi_awvalid m_axi_wvalid}]`` (943 less 300 and the 28 ps uncertainty).
  ``rst_n`` has no input delay in ``func`` and its other cut covers hold only, so this bound
  is the path's only setup check, and the timer takes the 470 ps output delay from it: 145
  ps remain inside for the pin buffer, 125 um of wire, the gate and the port buffer. Its
  hold check stays cut with the rest of ``rst_n``, which may change at any time. A fall
  later than 300 ps after an edge takes the valids low one cycle later, and the L2 must
  treat the link as in reset from the edge at which it takes ARESETn low. In ``shift`` and
  ``capture`` the tester budgets time it as any port-to-port path.
- The register terms of ``l2_open`` start at ``clk`` registers and end at the L2 outputs
  with the L2 budget, as the valids did in 1.1.
- ``done_held`` is a ``clk`` register that changes on middle edges only, and now also reaches
  ``clk_lite`` registers through ``busy``, as ``busy_held`` always has. ``done_flag``, a
  ``clk_lite`` register, now reaches ``done_held`` at a middle edge, one ``clk`` period after
  the ``clk_lite`` edge that sets it. Both clocks come from ``clk``, so these paths are
  ordinary synchronous paths of one ``clk`` period, timed in every mode at both corners with
  no exception.
- ``crossings``: ``rst_n`` stays listed as a reset into its synchronizer. Its path to the
  valids ends at ports, not at a register of another domain.

Clock and scan
~~~~~~~~~~~~~~

No flop is added, so no clock leaf and no chain changes; the chains keep 2,210, 2,210, 2,218
and 2,211 flops. In ``shift`` the reset registers shift with their chain, so the valids
follow the shifted data; they are not observed in scan test.

Tests
~~~~~

- Bench: run ``test=reset_entry`` (*BICHIR-PLS verification*, section "ECO 2 (release
  1.2)"). It fails on 1.0 and 1.1, where it is a listed miss, and must pass on 1.2, with
  every 1.0 and 1.1 run, the four-state runs and hand-made mutants of every changed line.
  The sign-off bench keeps twelve runs: ``test=random`` with seed 2 runs in the project's
  own bench only.
- Netlist: proved equal to the resynthesized patched RTL and to the patched RTL
  (sign-off's ``equiv`` and ``rtl``).
- Layout: sign-off of the 1.2 top with its frozen table (ports, pins, pin order, outline,
  placement, clock tree), flat timing and the clock balance at SS and FF, the hold-buffer
  trace, the scan shift of every chain, the four-state runs, the pin order and the LEF;
  margins as in 1.0 (flat setup at least +20 ps, flat hold at least +5 ps).

ECO 3: shader port and register link reset entry
------------------------------------------------

Release 1.2 keeps the L2 link out of a transfer while the core is in reset, but two other
ports still break the rule that no port accepts a transfer while the logic behind it is in
reset, and one STATUS bit can still be lost. The core enters reset five or six ``clk``
cycles after ``rst_n`` falls, and ``sh_req_ready`` stays high until then, so a shader core
that resets with ``rst_n`` and sends in the first cycle after its own reset can have a
request taken that the core's reset then drops. On the register link, ``s_axil_rvalid`` and
``s_axil_bvalid`` can stay high for some ``axil_clk`` cycles after ``axil_rst_n`` falls, and
a short pulse can end at the master before the register file has reset. Third, STATUS.error
is raised by a one-cycle pulse, as done was in 1.1, so a register reset during a failing job
can leave done without error. ECO 3 fixes all three on the routed 1.2 top and is released as
1.3. Nothing else changes: no port, pin, clock, mode or partition, and the partition stays
the released ``part-route-3`` layout.

Behaviour
~~~~~~~~~

- ``sh_req_ready`` is the core's ready ANDed with ``l2_open`` of ECO 2 (``rst_n``, the core
  reset synchronizer's second stage and the late distribution register), so it follows the
  rule of the L2 valids: low from the cycle in which ``rst_n`` falls until the core has left
  reset, for any pulse still low when the second stage falls after edge 2, as every pulse of
  the general minimum is.
- ``sh_rsp_valid`` is the response register ANDed with ``l2_open``. The shader core is reset
  with ``rst_n``, as the L2 is, so a response is returned neither in the cycle of the fall nor
  later; the responses still held are dropped as the reset drops the rest.
- The register link's readies (``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``) and
  valids (``s_axil_rvalid``, ``s_axil_bvalid``) are the register file's ANDed with
  ``lite_open = axil_rst_n & stage2 & ~test_mode``, where ``stage2`` is the register reset
  synchronizer's second stage (``lite_rst_n``). The ``test_mode`` term holds the five outputs
  low in scan test, so that the pin reaches only its synchronizer there, as before (section
  "Timing of the new paths"). Let that synchronizer take the pin low at ``P`` consecutive
  ``axil_clk`` edges, the first being edge 1. ``stage2`` is low from edge 2 to edge ``P + 2``
  and the register file holds its reset values from edge 3 to edge ``P + 3``. For a pulse
  still low when ``stage2`` falls after edge 2, as every pulse of the general minimum is,
  ``lite_open`` is low without a gap from the fall to edge ``P + 2``. After that the readies
  stay low until a master's valids have been seen, one edge after the register file runs,
  and the valids until a handshake. No AW, W or AR handshake therefore takes place from the
  fall until the register file has left reset, and the slave's valids are low at every edge
  with ``axil_rst_n`` low. A pulse of four ``axil_clk`` cycles gives ``P`` of 3 at least.
  As before, the four ``axil_clk`` cycles of a pulse must fall while the core is out of
  reset, because ``axil_clk`` stops in core reset. A pulse that does not leaves the register
  file unreset: the gate closes the link while the pin is low, and then reopens it with the
  register file's old state.
- The core and the register file are unchanged inside, and the raw pins may reach no
  register but their synchronizers' first stages, so the logic behind a gated port goes on
  until its reset arrives. The core's accept and pop logic read the registers, not the
  ports: from the fall until the core enters reset, a request that the shader still presents
  can be taken inside, and a response popped, while the port shows no handshake. With a
  shader core that resets with ``rst_n`` this is a request presented at the first clk edge
  after the fall (or the second, if its own reset takes two edges). The core's reset drops it
  as if it had been accepted just before the reset, and a write among them may reach the
  pixel storage, as those of the dropped requests may.
- On the register link, a write whose readies were raised at the edge before the fall, or at
  the first edge after it, is taken by the register file at the next edge if the master's
  valids are still high there, as a master that resets on its clock keeps them for that edge,
  while the port shows no handshake. Its register changes are reset with the register file
  one or two edges later, but they act until then. A TILE_CTRL start outlives the reset: the
  job runs to its end with the parameters held before the reset, STATUS reads busy and then
  done for it, and the writes that busy refuses are refused meanwhile. A DESC or BUF_SEL write
  binds the shader requests accepted in the one or two ``axil_clk`` cycles before the reset
  arrives. A driver that resets the register link therefore polls STATUS.busy until it reads
  0 before it programs a register, and before it reuses memory that a job may use. No change
  in this ECO can prevent this, because the pin may not reach the register file and its
  second synchronizer stage falls only after edge 2.
- ``error_held`` holds until the register file has taken the job's done: its next state at a
  middle edge is ``error_early | job_error | (error_held & ~done_flag)``. ``done_flag`` is 0
  from a job's start until its done is taken, so an error anywhere in the job keeps
  ``error_held`` at 1 until then, and ``error_flag`` is set again at the first ``clk_lite``
  edge after a register reset. STATUS.error therefore reads 1 together with done after a
  failing job, whatever register reset came during it. Both are cleared by the next start,
  and, as in 1.2, by a register reset that comes after the register file has taken the job's
  end (one ``clk_lite`` edge after it), whether or not software has read them;
  ``error_held`` falls on the middle edge after ``done_flag`` rises, as ``done_held`` does.
  ``error_held`` and ``error_early`` are reset by the core's distributed reset alone, as
  ``done_held`` is, so a core reset clears the core's held error (``error_held``) with the
  job, and the next job starts clean. STATUS.error, a bit of the register file, keeps its
  value through a core reset (*BICHIR-PLS interface*, section "Reset of one domain alone").
- A core reset while the register file is in reset, before it has taken a job's end, loses
  the job's outcome: the core's held done and error are reset, and STATUS.aborted is a bit of
  the register file, held at 0 in its reset. STATUS then reads 0, as if no job had run; the
  interface says so.
- ``ID`` reads ``0x504C5304`` (1.2: ``0x504C5303``, 1.1: ``0x504C5302``, 1.0:
  ``0x504C5301``).

Registers and gates touched
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Names are those of the 1.2 netlist. No flop is added, and no 1.2 register changes its
clock. The next-state functions that change are ``error_held``'s and those of
``s_axil_rdata`` bits 0 to 2 for ``ID``; the other changes reach ports only.

.. list-table::
   :header-rows: 1

   * - group
     - 1.2 nets and pins
     - new cells
   * - A: shader port
     - the ``QN`` nets of ``u_core_reset.stage2`` and ``core_rst_late_n`` gain a load; the
       port drivers ``_28985_`` (ready) and ``_28984_`` (response valid) drive new nets, with
       their 1.2 loads (the accept ``AND2`` ``_30426_`` and the pop gates ``_46768_`` and
       ``_46782_``); ECO 2's ``rst_n`` buffer gains two loads
     - a ``NOR2x2`` of the reset registers, and for each port an ``AND3x1`` and a ``BUFx6f``
       that drives it, both beside the pin: 5
   * - B: register link
     - the five port drivers drive new nets, with their 1.2 loads; the ``QN`` net of
       ``u_lite_reset.stage2``, ``test_mode`` and ``axil_rst_n`` gain a load each
     - a ``NOR2x1`` of ``stage2``'s ``QN`` and ``test_mode``, a ``BUFx12f`` at the
       ``axil_rst_n`` pin, and for each port, beside its pin, an ``AND2x2`` of the port's signal
       and that ``NOR2``, a ``NAND2x1p5`` of the buffered pin and the ``AND2``, and an
       ``INVx4`` that drives the port: 17
   * - C: ``error_held``
     - its next state reads ``job_error``'s complement at pin ``A1`` of the ``AO21``
       ``_30944_``, which moves to a new net
     - an ``OA21x2`` of the ``QN`` nets of ``error_held`` and ``job_error`` and ECO 2's
       ``done_flag`` inverter: 1
   * - D: ID
     - bit 0's D returns to ECO 1's clearing gate and bit 1's to its 1.0 net, which leaves
       ECO 2's and ECO 1's setting gates ``eco2_read_data_set0`` and ``eco1_read_data_set1``
       without a load; they are removed. Bit 2's D moves to a new net
     - one ``AO21`` that sets bit 2 under the read of address 0x00: 1

In all 24 cells are added and two removed, with 21 1.2 nets whose pins change, 7 nets
between the old port drivers and the gates, and a net for each new cell that does not drive
a port. The new cells of
groups C and D and the reset gates of groups A and B are placed at the mean place of the
pins they join, the port gates and drivers at the pins, and all are
legalized with every 1.2 cell locked. Setup and hold are then met on every end that the
change reaches, through its whole fan-out, as in ECO 2.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

- ``rst_n`` to ``sh_req_ready`` and ``sh_rsp_valid`` has ECO 2's bound: in ``func`` the GPU's
  reset controller launches ``rst_n`` on ``clk`` within 300 ps, so ``set_max_delay 615
  -ignore_clock_latency`` from the pin to both ports, of which the shader port's 330 ps output
  budget leaves 285 ps inside.
- ``axil_rst_n`` to the five register link outputs is new. It is held by the bound of one
  core period that every path from the pin has, since the specification allows no longer
  bound. The master takes the outputs with the link's 850 ps at the next rising edge of
  ``axil_clk``, so 93 ps remain inside for the pin's buffer, a ``NAND2`` and the port's
  inverter, which take about 70 at SS on SLVT cells.
  ``axil_rst_n`` has no input delay in ``func`` and its cut covers hold alone, as for
  ``rst_n``, so the bound is the path's setup check. A reset launched on a rising edge of
  ``axil_clk`` may reach the pin up to 915 ps after the edge (1,886 less 28 of uncertainty and
  943), later than the link's other inputs. A controller on ``clk`` that launches at a middle
  edge leaves only 943 ps to the master's next edge, and the outputs may still be high there.
  The hold check stays cut, because a fall that comes early only takes the outputs low early.
  A later fall takes the outputs low one cycle later, and the master must treat the link as
  in reset from the edge at which it takes ``axil_rst_n`` low.
- In ``shift`` and ``capture`` ``rst_n`` reaches the shader outputs as port-to-port paths
  inside the tester budgets, with hold to spare. From ``axil_rst_n`` the same path would need
  about 41 ps at the fast corner for hold (the tester's clock reference arrives up to 33 ps
  later at the outputs than at the inputs, and 8 ps of uncertainty), while the bound above
  leaves 93 ps at the slow corner, which no cell chain meets together. ``test_mode`` therefore
  holds the five outputs low in scan test, and the pin reaches only its synchronizer there.
- ECO 2's buffer at ``rst_n`` gains the two shader gates as loads, which costs its path to
  the L2 valids about 2 ps; it keeps more than 20 ps of its 145.
- The synchronized terms start at ``clk`` or ``clk_lite`` registers and end at ports with
  the shader or register link budget.
  ``done_flag``, a ``clk_lite`` register, now also reaches ``error_held`` at a middle edge, as
  it reaches ``done_held`` since 1.2. These are ordinary synchronous paths, timed in every
  mode at both corners with no exception.
- ``crossings``: both pins stay listed as resets into their synchronizers. Their new paths
  end at ports, not at registers.

Clock and scan
~~~~~~~~~~~~~~

No flop is added, so no clock leaf and no chain changes. In ``shift`` the core reset
registers shift with their chains, so the shader port's gated outputs follow the shifted data;
they are not observed in scan test. The register link's five outputs are held low by
``test_mode`` in both test modes.

Tests
~~~~~

- Bench: run ``test=reset_ports`` (*BICHIR-PLS verification*, section "ECO 3 (release
  1.3)"). It fails on 1.0, 1.1 and 1.2, where it is a listed miss, and must pass on 1.3, with
  every earlier run, the four-state runs and hand-made mutants of every changed line.
- Netlist: proved equal to the resynthesized patched RTL and to the patched RTL (sign-off's
  ``equiv`` and ``rtl``).
- Layout: sign-off of the 1.3 top with its frozen table (ports, pins, pin order, outline,
  placement except the two removed gates, clock tree), flat timing and the clock balance at SS
  and FF, the new paths against their bounds, the hold-buffer trace, the scan shift of every
  chain, the four-state runs, the pin order and the LEF; margins as in 1.0 (flat setup at
  least +20 ps, flat hold at least +5 ps).

ECO 4: spare cells
------------------

Release 1.3 holds no spare cell at either level, so any later fix must change the base
layers of both. ECO 4 adds groups of spare cells in free sites of ``pls_part`` and of
``pls_top``, as placement ECOs on the routed databases, and is released as 1.4. Every 1.3 cell
stays where it is, the function is unchanged, and no RTL, model, test, constraint, port, pin,
clock or mode changes. The reserve is made for the next job, a metal-only change.

One group
~~~~~~~~~

The mix comes from the kinds of change that the open review rows and the hazards of this
specification would need: gating an enable or a valid with a reset or a condition, as ECO 2
and ECO 3 did and as rows E49 and E59 would (a request taken as ``rst_n`` falls), holding a
bit until it is read, as row E55 would need for a job's outcome, inverting a polarity, a 2:1
select, and one more register stage. Every cell is RVT, as 79% of the top's logic and 90% of
the partition's is, in the drive of the logic around it (the most used strength of each kind
in the 1.3 netlists).

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - reason
   * - ``INVx1``
     - 2
     - a polarity inverted; with the AO22 the select's complement; with the NAND2 an AND,
       with the NOR2 an OR
   * - ``BUFx4``
     - 1
     - a load split off a slow net, or a late copy of a signal; the partition's most used
       buffer, and at the top, where ``BUFx2`` is, the drive for a fix wire of 40 um
   * - ``NAND2x1``
     - 1
     - an active-low gate, or with a tie cut off an inverter
   * - ``NOR2x1``
     - 1
     - an enable closed by either of two conditions, such as a reset or a busy flag
   * - ``AND2x2``
     - 1
     - an enable or a valid gated with a condition, as the ECO 2 and ECO 3 gates are
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a gate with a set or a clear in one stage: a held bit (row E55), an accept closed by a
       reset (rows E49, E59)
   * - ``XOR2x2``
     - 1
     - a polarity chosen by a signal, or a one-bit compare
   * - ``AO22x1``
     - 1
     - a 2:1 select, with one ``INVx1`` for the select's complement (the kit has no mux cell)
   * - ``SDFHx1``
     - 2
     - one more register stage for a valid and one bit, or a held bit; the scan flop that
       every other flop is, so a later fix can stitch it into a chain
   * - ``TIELOx1``
     - 2
     - one for the 21 logic inputs and one for the flops' ``CLK``, ``D``, ``SE`` and ``SI``
   * - ``TIEHIx1``
     - 1
     - a constant 1 for a fix that needs one (a NAND2 used as an inverter); its output is open

A group is 12 spares and 3 tie cells, 15 cells, 6.80 um of row (1.84 um2) before padding.
The cells take the names ``spare_gNN_ROLE`` (``inv0``, ``inv1``, ``buf``, ``nand2``,
``nor2``, ``and2``, ``aoi21``, ``oai21``, ``xor2``, ``ao22``, ``flop0``, ``flop1``,
``tie_logic``, ``tie_flop``, ``tie_high``) and the tie nets ``spare_gNN_low_logic`` and
``spare_gNN_low_flop``. A group is complete when it has all fifteen.

Ties: every spare input is tied through a tie cell of its own group, never straight to a
rail, so that a fix can free it by cutting a wire above the cell; every spare output is left
open. The spare flops have ``CLK``, ``D``, ``SE`` and ``SI`` tied low: a flop on the clock tree
would change its sinks, skew and power, and one in a chain would change the chain lengths
that the tester is given, so they stay out of both until a fix uses them. They hold an
unknown value in simulation and drive nothing. Spares and their ties are ``dont_touch``, and
none is in the clock tree.

Reach and count
~~~~~~~~~~~~~~~

Every flop of a level lies within the level's reach of the centre of a complete group, in
Manhattan distance from the flop's centre to the mean of the group's cell centres: 25 um in
the partition and 40 um at the top. The partition's flops of the top are not the top's.

A Manhattan disc of radius R covers an area of 2R squared. The 5.4 um bins, counted from
the die's corner, that hold a flop cover 3,560 um2 in the partition and 15,630 um2 at the top,
so with 1 um of the reach kept (below) at least four and six groups are needed, and the
flops' spread over columns, channels and strips raises that. The count is found on the 1.3
databases by a greedy cover. Candidate centres lie on a grid of 0.54 um in the partition and
2.16 um at the top, each where its window (2.16 x 4.32 um) has free sites for one and a half
groups. Each round takes the centre that reaches the most flops still unreached, until every
flop is reached, with 1 um of the reach kept for the group's cells lying around the centre.
A flop counts for a centre only where its whole grid square lies within that reach, so at the
top the cover works to between 36.7 and 38.9 um. Because of those margins a few groups reach
no flop that another group misses (two in the partition, four at the top); they are kept as
reserve. The stage makes that cover, and the counts it gives on the 1.3 databases are the
plan's:

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - groups
     - cells added
     - share of the level's cells
   * - ``pls_part``
     - 2,322
     - 12
     - 180
     - 1.5% of 11,812
   * - ``pls_top``
     - 8,849
     - 21
     - 315
     - 0.8% of 37,838

Where a group may not go
~~~~~~~~~~~~~~~~~~~~~~~~

No cell of a group lies:

- within the 1.08 um halo of a macro (the SRAM banks in the partition, the staging register
  files at the top), or in the 4.32 um pin channel along its pin edge, which holds a soft
  placement blockage and keeps the pins' access and their hold buffers free;
- within 3.24 um of a partition at the top: the 1.08 um halo and the 2.16 um channels between
  partitions, which carry the top's wires to the partitions' pins;
- within 5.40 um of the notch's edges at the top, where the grid and the wires turn;
- within 8.64 um of an edge with pins (the partition's north edge, the top's west and south
  edges), where the port buffers stand, the deepest 7.56 um from its edge. The other cells on
  port nets (hold buffers, registers) lie further in among the logic, where fixes at the
  ports, such as those of rows E49 and E59, need spares;
- in a bin of 5.40 x 5.40 um (one strap pitch) whose cells, fill aside, cover more than 70%
  of its sites, so that a metal fix can still route there;
- in any other placement blockage.

The cell counts are the placed cells without fill, decap and tap, macros and partitions
included and the top's 265 tie cells aside. The top's share is lower than the partition's
because its reach is larger: a group serves about 420 of its flops, against 190 in the
partition. Fill and decap cells are not cells of
the design. They are taken out, the groups go into the free sites, and fill is placed again.
Bins above the limit are 24 of 224 in the partition, most of them beside the banks where
rows are short, and 5 of 1,170 at the top.

A metal-only change on 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The next change keeps every cell of 1.4 where it is, and changes wires and vias only. It may
use M2 to M4 and the vias V1 to V3, at both levels: M1 is inside the cells, the partition's
pins and straps are on M5 and M6, the top's straps on M5 to M9 and its pins on M4, M6 and M7,
so the masks of M5 and above, the pins and the grid stay as they are. Sign-off's ``[frozen]``
table for that change keeps ``base_layers`` (the same cells in the same places, fill too) and
names these ``layers``. The change starts from ``final.odb``, which alone carries the spares'
``dont_touch``.

A spare is reached by cutting its input from the tie net (the tie cell keeps its other loads)
and connecting it, and its open output, to the changed nets. The router does it in its
incremental mode: global routing started incrementally, the wires of the changed and the tie
nets destroyed, global routing ended, and detailed routing, with the other nets' wires kept
and the signal layers set to M2 to M4. Without that limit the router moves neighbours on M5
and above: in ECO 4, 4 of the 48 neighbour nets that it moved at the top changed wires on M5
to M7. A spare in the partition changes all four copies alike, so a fix for one copy alone is
made at the top, and a top net with loads in several partitions can be split only where it
branches, which may be on M5 or above. The kit has no antenna rules and no diode cell, so a
fix wire into a spare input is not checked for charge, and is kept short where it can be.

Cost near a group: with the kit's wire values (M3 36 ohm and 0.154 fF a micron, M4 20 ohm
and 0.189 fF), 25 um of wire is 0.5 to 0.9 kOhm and 3.8 to 4.7 fF and 40 um is 0.8 to 1.5 kOhm
and 6.2 to 7.6 fF. An x1 spare slows by 4.4 to 6.9 ps a fF at SS, so one wire of the full
reach costs 17 to 32 ps in the partition and 27 to 52 ps at the top, and a spare off the path
needs a wire out and one back. With 20 ps of setup margin an x1 spare takes about 20 um of
wire in all; a fix on a path with less than about 30 ps (partition) or 50 ps (top) of slack
uses an x2 or x4 cell (``AND2x2``, ``XOR2x2``, ``BUFx4``) or a nearer group. A spare flop that
becomes a register stage joins a clock leaf with up to 40 um of M4 at the tree's double
spacing, 4 to 8 fF, which delays that leaf's sinks by 6 to 13 ps at SS. The leaf is chosen
with skew to spare, and the clock balance of the release is checked again.

Cells, nets and goals
~~~~~~~~~~~~~~~~~~~~~

- Cells added: the groups above, nothing else; no cell moved, removed or resized.
- Nets routed new: the two tie nets of each group. The tie cell with no load has no net.
- Nets rerouted: the tie nets, and the neighbours that detailed routing moves in the
  incremental mode; the goal allows 60 more than the tie nets.
- Fill and decap are placed again around the groups, so the comparison with 1.3 leaves them
  out, and the next change keeps the fill of 1.4.
- Sign-off of each 1.4 level with the 1.3 limits and a ``[frozen]`` table from the 1.3
  ``final.def``: ports, pins, outline, placement and clock tree, at the top also the pin order,
  and the logic where the comparison accepts dead cells. Each exception is listed with its
  reason.
- Own checks: the spare check (counts by type, the worst reach, each spare input on its own
  group's tie cell, each output open) and its fault cases, the scan shift of every chain with
  the spare flops named outside the chains, flat timing of the 1.4 top with the 1.4 partition
  (at least +20 ps setup and +5 ps hold), the clock balance, the hold-buffer trace, the reset
  paths, the pin order, and the LEF of both levels equal to 1.0's.

ECO 5: power recovery
---------------------

Release 1.4 meets every target, and most of its paths hold far more slack than the margins
need. Each shader core of the GPU holds one engine, so each milliwatt counts ten times. ECO 5
recovers power at both levels on the routed databases of 1.4 and is released as 1.5: the same
function, ports, pins, pin order, outline, placement of every kept cell, spare groups and ID,
and every target and margin of 1.4. No RTL, model, test, constraint, port, pin, clock or mode
changes.

Power of release 1.4
~~~~~~~~~~~~~~~~~~~~

The sign-off's power check runs each level's workload on its final netlist with the extracted
wires at TT. The partition's activity is that of its own bench's rate run: a buffer fill,
back-to-back writes and reads of whole quads at full rate in both widths, latency probes and
read-modify-writes on one pixel, 4.81 us in all, which is the sustained shader traffic that one
partition sees. The top's activity is that of ``test=workload``, 9.49 us: back-to-back writes,
reads of eight formats, read-modify-writes, a store and a load of a whole tile at full rate on
the other buffer, then mixed traffic; it is the run from which the throughput figures come.
The simulation has no cell delays, so glitches are left out, and the macros' power is what
their Liberty and the limits' ``macro_mw`` state. At the top each partition copy counts with
its own run's power, so the top's ``power_mw`` holds four partitions and the top's own cells.

The standard cells' power of a level is ``power_mw`` less ``macro_power_mw`` of its sign-off
run; at the top the partitions are macros, so the figure is the top's own cells. From the 1.4
runs, in mW:

.. list-table::
   :header-rows: 1

   * - level
     - ``power_mw``
     - macros
     - standard cells
     - clock
     - sequential
     - combinational
     - internal
     - switching
     - leakage
   * - ``pls_part`` (``part-eco-4``)
     - 27.594
     - 23.987
     - 3.607
     - 0.626
     - 1.492
     - 1.489
     - 13.703
     - 1.368
     - 0.523
   * - ``pls_top`` (``eco-4``)
     - 159.221
     - 141.827
     - 17.394
     - 3.423
     - 6.617
     - 7.354
     - 31.957
     - 8.323
     - 0.565

At the top the macros are the four partition copies and the four register files, and the
other groups are those of the top's own instances; internal, switching and leakage include the
register files and SRAMs. The standard cells leak 7 uW in the
partition and 49 uW at the top at TT, so leakage is not where the power is: the flops' clock
pins, the clock tree, the hold buffers and the repair buffers are. By the power of each
instance at TT, the partition's flops take 1.36 mW (38% of its standard cells), its clock
buffers 0.59 mW (16%) and its 1,367 hold buffers 0.43 mW (12%: 717 ``BUFx4`` and 650
``BUFx2``). The top's flops take 6.6 mW (38%), its clock buffers 3.3 mW (19%, of which 2.1 mW
in 744 leaf buffers that drive registers alone), the buffers of timing and slew repair 3.6 mW
(21%, 5,696 cells, 2,787 of them ``BUFx2``) and its 2,531 hold buffers 0.43 mW (2%).

Levers
~~~~~~

The saving of a change is estimated from the instance's 1.4 power and the Liberty tables at TT:
its internal energy and the input capacitance that its driver sees.

- Hold chains that the trace of the release finds unneeded at SS and FF in every mode come
  out: the path keeps the 12 ps hold margin of this plan without the chain's delay (the trace's
  own summary counts at the 10 ps of repair: 226 buffers in 192 chains of the partition, 312
  in 246 of the top; at 12 ps, 181 in 163 and 253 in 190). Estimate 0.03 mW in the partition
  (0.8%) and 0.05 mW at the top (0.3%). Cost: the hold of those paths falls by the chain's
  delay and stays above the margin. A chain stays where it branches, where a net between its
  buffers feeds another cell, or where it drives a port; the stage fails if a removal leaves
  any input on no net.
- The kit's delay cells for buffers. ``HB1xp67`` to ``HB4xp67`` are buffers of a third to a
  sixth of the internal energy of ``BUFx2`` and ``BUFx4`` (0.06 to 0.08 pJ against 0.19 and
  0.38 at TT), and as slow or slower: ``HB2xp67`` takes about the delay of ``BUFx4`` on one
  fewer site. A hold buffer takes the slowest one that fits in its own sites, so its hold only
  grows; any other buffer takes ``HB1xp67``, the fastest. The buffers of slew and length
  repair (``load_slew*``, ``max_length*``) drive the loads that needed them and stay buffers,
  and so does any buffer that drives a macro pin, whose timing rests on the macro's abstract
  view. Estimate 0.25 mW in the partition (7%), 0.08 mW on the top's hold buffers and 0.2 mW on
  its timing-repair buffers (1.2%), where the setup slack allows. The flow bars the kit's weak
  cells for its own repair; the delay cells are freed here, as the top's hold repair has freed
  them since release 1.0, and routed clean there.
- One drive strength down in each batch of sizes, on cells whose every path keeps the
  margins, within the slew, capacitance and fanout limits; batches repeat, so a cell may go
  down more than one step (``INVx3`` to ``INVx1``): estimate 0.04 mW in the partition (1%) and 0.1 mW at the top
  (0.6%), mostly two-drive inverters and gates and the few larger flops.
- One threshold slower (SLVT to LVT, LVT to RVT; RVT is the slowest that the flow reads): the
  internal energy falls 4% from LVT to RVT and 15% from SLVT to LVT, and the input capacitance
  3%. Estimate 0.01 mW in the partition and 0.05 mW at the top. The threshold flavours share
  footprints and pins, so such a cell needs no new wire.
- The clock tree's buffer sizes. The partition's tree is kept: the levers above reach the target
  there, and its clock latency is what the top's tree and the partition's timing views were
  balanced on. At the top the levers above reach about 0.5 mW (3%), short of the target, so the
  top's leaf buffers, which drive registers alone, may go one size down and one threshold
  slower where the slew at their registers' clock pins stays within 50 ps at SS, also after
  routing (the limit is 60 ps at TT; 27.0 ps in 1.4), in three batches of sizes and one of
  thresholds: estimate 0.3 to 0.4 mW (2%). Cost: the top's registers are clocked later, by
  about 15 ps on the mean at SS and up to 30 ps on the leaves that change most (measured on a
  scratch run of the stage), which moves setup and hold of every path that they launch or
  capture, and the top's mean latency against the partitions': the partitions' offsets go
  from between +1.7 and +9.1 ps to between about -12 and -4 ps at SS, inside the 30 ps of
  the balance. Every leaf change is judged on its registers' paths with the partition views
  of 1.5, and the balance is checked again. Trunk buffers, clock gates, the partitions' delay
  cells and the macros' clock buffers stay. A slower threshold on all 292 trunk buffers of
  the top at once was tried on a scratch run and cost 25 ps of setup and 15 ps of hold, since
  the trunk's branches are not alike; it is not part of the plan.

Target: the standard cells' power at TT with the same workloads at least 5% lower than 1.4's at
each level, that is at most 3.427 mW in the partition and 16.524 mW at the top. The estimates
reach 7 to 9% in the partition and 5 to 6% at the top, where the leaves are needed.

The figures above are estimates; the records take each saving from the sign-off power of
the 1.5 netlists. The workload and its window are those of 1.4, and the netlists compute the same function
without cell delays, so each net toggles as often in 1.5 as in 1.4 and a saving is capacitance
and energy, not a different workload. The ten shader cores' figure is ten times each level's.

How a change is judged
~~~~~~~~~~~~~~~~~~~~~~

One stage on each level's routed database, with the release's extracted wires, every mode
(``func``, ``shift``, ``capture``) at SS and FF in one session:

- Margins on every path through a changed cell, over every mode and corner: setup at least
  30 ps, hold at least 12 ps, or what the path had in 1.4 if that was less. 30 ps covers the
  flat timing target of +20 ps with the difference between the levels and the sign-off's
  extraction; 12 ps covers the +5 ps of flat hold with the 4 to 6 ps that a partition's hold
  loses in flat timing. The paths of the cell's driver count too, since a smaller input changes
  its load.
- Changes go in batches of one kind at a time, leaves first at the top, then delay cells,
  sizes and thresholds, each kind twice or more, and come back one by one where a path falls
  under its margin or a pin breaks a slew or capacitance limit; a cell that came back tries its
  next candidate in a later batch. A leaf may go down two sizes in two batches.
- After routing, the wires are extracted again, and a change on a path (or on a net that the
  path crosses, or at the clock leaf of a register at its ends) that falls more than 5 ps of
  setup or 2 ps of hold under the margins goes back, and its nets route again, in at most three
  rounds; so does a change whose output then breaks a slew or capacitance limit, and a leaf
  whose registers' clock slew then passes 50 ps at SS.
- The partition's port paths may change, but its budgets (520 ps of the 943) are not the top's
  paths: the 1.4 top spends more than its share on some of them (``scan_out`` has 52 ps of
  setup at the top, a ``rq_data`` bit 133 ps), and a first stage that judged the port paths
  on the budgets alone broke the top by 52 ps on ``scan_out`` through the new views. So the
  top's 1.4 slack at each partition pin, worst over the four copies and every mode (SS for
  setup, FF for hold), is written first, and each port path of the partition may lose no more
  than that slack less 40 ps of setup or 14 ps of hold; a change that takes more goes back
  with the rest of that port's batch. The top is then judged on the partition's 1.5 views.
- The reset gates and port drivers of ECO 1 to ECO 3 (``eco1_*`` to ``eco3_*``) stay: the
  reset paths have bounds of their own in the interface.
- The drivers of each level's outputs stay: the sign-off times them with the loads of its own
  port table, and an output that logic holds constant (low address bits) shows no slew in the
  stage's session. So do the buffer trees of ``scan_en`` and ``test_mode``, which case analysis
  holds constant in every mode while the sign-off judges their slew all the same.
- Slew is judged against 256 ps, a fifth under the kit's 320 ps, since the sign-off's slew at
  SS came out above the stage's on changed nets.

What stays
~~~~~~~~~~

- No 1.4 cell moves. A smaller, delay or other-threshold cell keeps its origin and orientation
  and fits in the sites that it held; the freed sites take fill.
- Spare groups, their tie cells and every ``dont_touch`` cell, clock gates, macros, the clock
  tree of the partition and the top's trunk: untouched.
- Cells come out only as traced hold buffers. No cell is added.
- Only the nets of a resized, delay or removed cell are routed again, in the router's
  incremental mode; a threshold swap keeps its wires.

Goals
~~~~~

- ``cells_moved`` 0 and ``cells_added`` 0 at both levels.
- ``cells_removed``: the unneeded hold buffers at the 12 ps margin, 181 in the partition and
  253 at the top.
- ``cells_resized``: every cell with another master, at most the count of a scratch run of the
  stage with these settings: 1,473 in the partition and 5,834 at the top.
- ``nets_rerouted``: the nets of resized, delay and removed cells, with the neighbours that
  detailed routing moves; the scratch run routed 2,486 nets again in the partition and 8,785
  at the top, and the goal allows a fifth more (a first goal of a tenth more was missed at
  the top, where the sign-off counted 9,710 nets against 9,664).
- The standard cells' power: ``power_mw`` less ``macro_power_mw`` at most 3.427 mW in the
  partition and 16.524 mW at the top.
- Sign-off of each 1.5 level with the 1.4 limits and a ``[frozen]`` table from the 1.4
  ``final.def``: ports, pins, outline, logic (sizes and removed buffers are accepted), clock
  tree, at the top also the pin order; the top's clock leaves are excepted, since the plan
  resizes them. Own checks on the 1.5 top with the 1.5 partition: flat
  timing (+20 ps setup, +5 ps hold in every mode and corner, each clock alone), the reset
  paths, the clock balance, the hold-buffer trace at both levels with the classes before and
  after, the scan shift of every chain, the pin order, the spare check with its reach
  unchanged, the SLVT share, and the LEF of both levels equal to 1.0's.

1.12 GHz grade
--------------

Release 2.0 is a faster grade of the engine: the function of release 1.5 (the 1.0 RTL with the
patches of ECO 1 to ECO 3, ``ID`` 0x504C5304 and the interface included) built anew at both
levels with ``clk`` at 0.892 ns (1.12 GHz) and ``clk_lite`` and ``axil_clk`` at 1.784 ns
(560.5 MHz, ``clk`` divided by two). It has 1.5's outline, notch, pin sides, top pins and
shader-port pin order, so that the GPU floorplan and the core team take it unchanged, and the
partition keeps 1.5's outline and pins. Release 1.5 stays the 1.06 GHz grade. The port
budgets (shader 330 ps, L2 470 ps, AXI4-Lite 850 ps), uncertainty, scan shift at 100 MHz, IR
drop, layers and cells are those of 1.0; the limits of the grade are those of 1.0 with the
new periods and a ``max_delay_ns`` of 0.892.

Where 1.5 stands at 0.892 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels were synthesized, placed and routed from the 1.5 sources with only the periods
and the reset bounds of the constraints changed (the grade's first build). The worst setup
path of each class in ``func`` at SS, on the router's extraction of the routed databases
(``scripts/grade_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - slack
   * - partition: input queue to pack, the busy check and its grant, unpack
     - none under +60 ps (the partition's sign-off reads +72.6 ps)
     - above +60 ps
   * - steering and merge buses across the block, the partition links
     - none under +60 ps
     - above +60 ps
   * - tile engine
     - ``u_tile.u_axi.next_row[0]`` to ``next_row[33]``, the row address adder
     - -1.1 ps
   * - L2 port
     - ``m_axi_wready`` to the enable of the store queue's read gate
     - +6.9 ps
   * - shader port
     - none under +60 ps
     - above +60 ps
   * - register link
     - ``axil_rst_n`` to ``s_axil_rvalid`` (the reset bound, below)
     - -67.8 ps
   * - ``rst_n`` to the L2 valids
     - the reset bound, below
     - +0.6 ps
   * - scan pins in ``func``
     - ``u_part3/scan_out[1]`` to ``scan_out[7]``
     - +21.7 ps

The paths that the plan had counted as the partition's (about -7 ps at 1.5's figures) close in
the rebuild, where repair works at the new period. What fails is the register link's reset
entry, with the tile engine's row adder and the L2 port at the margin.

Reset bounds
~~~~~~~~~~~~

The reset paths keep the rules of ECO 2 and ECO 3: each gate's output falls with its reset pin,
and each bound is the period less the uncertainty, the reset's launch and the far side's port
budget.

.. list-table::
   :header-rows: 1

   * - path
     - inside at 1.06 GHz
     - 1.5
     - same rule at 0.892 ns
     - grade
   * - ``rst_n`` to ``m_axi_arvalid``, ``awvalid``, ``wvalid``
     - 145 ps (launch within 300 ps of ``clk``, L2 470 ps)
     - 119.0 ps
     - 94 ps
     - 144 ps: launch within 250 ps; gate beside each pin
   * - ``rst_n`` to ``sh_req_ready``, ``sh_rsp_valid``
     - 285 ps (shader 330 ps)
     - 137.8 ps
     - 234 ps
     - 284 ps with the 250 ps launch
   * - ``axil_rst_n`` to the register link's readies and valids
     - 93 ps (one core period, the link's 850 ps)
     - 70.4 ps
     - 42 ps
     - launch on ``axil_clk`` within 600 ps of its edge at the pin, timed against
       ``axil_clk``: 306 ps, less the spread of the forwarded clock's latency

The fixes, in the order of preference:

- Design. Each reset pin enters only the last gate of its port: the L2 valids and the register
  link's five readies and valids are driven by an ``AND2x2_ASAP7_75t_SL`` of the kit
  (``u_reset_gate_*``), whose A input is the rest of the term, from registers, and whose B
  input is the pin, and each of them and the shader port's two gated outputs leave through a
  ``BUFx6f_ASAP7_75t_SL`` of their own (``u_reset_gate_*_buffer``), since the sign-off asks a
  buffer between logic and every port. Synthesis keeps the cells (before, it folded the pin
  into an ``AND4``); layout sizes the gates, keeps the buffers and places both beside the
  ports. ``axil_rst_n`` gets a ``BUFx6f`` as its port buffer and ``rst_n`` a ``BUFx12f``, where
  the flow puts a ``BUFx2`` that repair may not size. With this, the register link's reset
  path is two buffers and a gate: about 75 ps at SS, of which the pin's driver and the ports'
  10 fF take most.
- Interface. 42 ps is less than the pin's driver, one buffer and one gate into the port's
  load at SS, and a bound above one core period is not taken. At the grade the reset
  controller's register on ``axil_clk`` brings ``axil_rst_n`` to the pin within 600 ps of the
  edge of ``axil_clk`` at its pin, the reference of every budget of the link (at 1.06 GHz the
  pin could see it up to 915 ps after the edge). The constraints time ``axil_rst_n`` as an
  input of the link, with 600 ps of input delay and its hold check, and the bound of one core
  period ends at registers, where it holds the 600 ps and the pin's path to its synchronizer
  (about 160 ps with the buffer and the hold delay that scan shift needs). While ``axil_clk``
  is stopped, in core reset, the reset is asynchronous, and the gates hold the outputs low
  with no edge for the master to take. ``rst_n``'s launch tightens from 300 to 250 ps, which
  leaves 144 ps inside for the L2 valids (145 at 1.06 GHz): the path from the west pin to the
  gates at the west end of the south edge crosses 130 um, and with the shift mode's hold on
  the same wires it took 95 to 133 ps in builds 2 to 5 (build 1's +0.6 ps is under 1.5's
  300 ps, with 94 ps inside). Both rules are in *BICHIR-PLS integration notes*.

Fixes by class
~~~~~~~~~~~~~~

- Partition port budgets, derived again from the top floorplan at 892 ps (*BICHIR-PLS
  partition budgets*). The links keep 520 ps on the top side: the longest, to ``u_part3``,
  takes about 462 ps there (70 ps clock to output, 370 ps of buffered wire, 22 ps of derate),
  and the partition side is 344 ps, which the partition meets with +40 ps. The partition's scan
  outputs get a budget of their own: they reach the top's ``scan_out`` pins on the south edge,
  which take the L2 budget of 470 ps, across up to 360 um of the top's wire from ``u_part3``
  (about 155 ps), so they get 630 ps on the top side and 234 ps inside the partition. At the
  link's 520 ps the partition may spend 344 ps on them, and in build 7 it did: the top's path
  from ``u_part3`` to ``scan_out[7]`` then failed by 22 ps.
- Floorplan and macro placement: unchanged. The outline, the notch, the partitions' and the
  staging macros' places follow from the partition's outline and pins, which the grade keeps.
- Synthesis and placement settings: setup repair works to 25 ps of slack in the partition and
  40 ps at the top (0 and 5 ps before), because the flat timing asks +20 ps and the router's
  extraction reads more slack than flat timing with the partitions' registers: the first build
  left the row adder at -1 ps with 5 ps, and at 25 ps the top's worst ends lay between +12
  and +21 ps, a different class in each build. The partition's latency views leave out the
  spare flops, whose tied clock pins made them read -inf since release 1.4 (review row E88),
  so that the top's tree takes up the gap to the partitions' registers again.
- A scripted ECO on the routed top, behind the spare stage, repairs the slew of the trees of
  ``scan_en`` and ``test_mode``, which are constant in every mode, so that timing and repair
  see no slew on them: one build's sign-off found an ``INVx1`` of the ``scan_en`` tree driving
  25 fF with 363 ps of slew against 320 ps.
- RTL: the reset gates above, and the clock-gate wrapper's cell ``ICGx2_ASAP7_75t_SL`` in place
  of ``ICGx2_ASAP7_75t_R`` at both levels: the store queue's read gate takes its enable from
  ``m_axi_wready``, and the RVT cell's setup of about 60 ps at SS (36 ps for SLVT) was the
  largest item of that path. No register stage is added: the read latency stays at 9 of 11
  cycles, the order of responses on a pixel and the read-modify-write interlock are 1.5's,
  and the busy check and the grant it gates stay in one cycle.

The function is 1.5's: the reset gates compute the same AND, the clock gates the same latch.

Margins, spares and power stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Margins as in every release: flat setup at least +20 ps and flat hold at least +5 ps in every
  mode and corner, each clock alone; the clock balance across the levels within 30 ps; the
  clock slew at the registers within 60 ps; SLVT at most 28% of the cells at each level;
  static IR drop within 1% in the partition and 2% at the top.
- Spare groups as in ECO 4, laid by its spare stage on each level's routed database (the same
  mix; every flop within 25 um in the partition and 40 um at the top of a complete group).
- ECO 5's power stage does not run on the grade: it starts from a finished release, whose
  hold-buffer trace and, at the partition, the top's slack at each partition pin it reads, and
  it trades setup slack for power down to 30 ps. A power recovery of the grade would be a
  release of its own.
- The power of both levels at TT at 1.12 GHz with the workloads of 1.5 is the sign-off's power
  check; it rests on the macros' views where they are only Liberty. There is no power target.

How it is made
~~~~~~~~~~~~~~

The released sources and scripts stay as they are. ``flow/grade.mk`` copies the 1.5 sources
(``build/eco3/src`` and the partition's constraints) to ``build/grade/src`` and applies the
grade's patches in ``grade/`` (``constraints.patch``, ``rtl.patch``), then runs the 1.0 stages
at both levels (synthesis, floorplan, power grid, placement, scan, clock trees, routing, fill)
with the grade's settings sourced after the release's (``grade/settings_part.tcl``,
``grade/settings_top.tcl``: 1.5's partition core, the repair margin, the reset pins' buffers,
the kept port buffers), and ECO 4's spare stage behind routing. The partition's views and the top come from the
grade's partition. Sign-off configurations ``pls_part_1120mhz`` and ``pls_top_1120mhz``
include the grade's limits and hold a ``[frozen]`` table against the 1.5 ``final.def`` of
their level that keeps ports, pins and outline, and at the top also the pin order.

ECO 6: metal-only change
------------------------

Releases 1.5 and 2.0 answer a write to ID or STATUS with OKAY and change nothing. ECO 6
refuses such a write with SLVERR, still without changing anything, and moves the ID to
``0x504C5305`` so that software can tell the stepping apart. Both grades take the same change
as a metal-only ECO on their routed tops, with the spare groups that ECO 4's spare stage laid
in each: release 1.6 on the 1.5 top and release 2.1 on the 2.0 top. No cell is added, moved,
resized or removed, the partitions of both grades are the released ones, and no port, pin,
clock, mode or constraint changes.

The change in RTL terms
~~~~~~~~~~~~~~~~~~~~~~~

In ``pls_regs``, the write decode's arm for ``ADDR_ID`` and ``ADDR_STATUS`` sets
``write_refused`` to 1 instead of 0, and ``ID_VALUE`` becomes ``32'h504C5305``. The write to
0x00 or 0x08 is mapped, so ``write_resp`` becomes SLVERR, whatever the strobes are (a bad
strobe gave SLVERR already).

.. list-table::
   :header-rows: 1

   * - output or register
     - 1.5 and 2.0
     - 1.6 and 2.1
   * - ``s_axil_bresp`` of a write to 0x00 or 0x08 with all strobes set
     - OKAY
     - SLVERR
   * - ``s_axil_rdata`` of a read of 0x00
     - ``0x504C5304``
     - ``0x504C5305`` (bit 0 set)
   * - every other output and register
     - unchanged
     - unchanged

``write_taken`` falls for these writes. It enables the register update, whose arm for
``ADDR_ID`` and ``ADDR_STATUS`` writes nothing, and ``write_start_taken``, which also needs
``write_start`` and so an address of 0x0C. The job flags and ``start_request`` follow
``write_start_taken`` alone. ``write_fire``, and with it the handshake, ``s_axil_bvalid`` and the
readies, does not depend on the response. So only ``s_axil_bresp[1]`` of these writes and bit 0
of an ID read differ, and both come from one register each: ``s_axil_bresp[1]`` and
``s_axil_rdata[0]`` of ``u_regs``.

Nets by query
~~~~~~~~~~~~~

``scripts/eco6_plan.py`` finds the joins in each released netlist. It reads the routed
netlist and the kit's Liberty functions, and simulates the fan-in of each register on 16,384
random vectors, a quarter of them on the addresses that the change decodes. The new next
state is the old one ORed with the decode gated by the register's load condition (the write
handshake out of reset, or the read handshake). The script looks first for an existing net
that already is the new next state, and then for a cell pin within three levels of the
register whose net, ORed with the decode, gives it. The decode must be an existing net (made
with a ``NOR2`` and an ``INV``) or the AND of two (an ``AOI21`` and an ``INV``). Fewest cells
win, then the shortest wire. The simulation only chooses; sign-off's equivalence check proves
each ECO netlist against the patched RTL. The two netlists differ, so each top has its own
joins:

.. list-table::
   :header-rows: 1

   * - top
     - register
     - what the query found
     - joins
   * - 1.5
     - ``s_axil_bresp[1]``
     - next state by ``AO32`` ``_32179_``; the write response bit on its ``B2`` (net
       ``_10093_``); the decode of 0x00 or 0x08 as the AND of ``_08519_`` (``write_addr[2]``
       low) and ``_10004_`` (``write_addr[7:4]`` and ``[1:0]`` zero)
     - ``AOI21`` (``A1`` ``_08519_``, ``A2`` ``_10004_``, ``B`` ``_10093_``) and ``INV`` into
       ``_32179_/B2``
   * - 1.5
     - ``s_axil_rdata[0]``
     - ``D`` on ``eco1_net_read_data0``, from ECO 1's clear gate ``eco1_read_data_clear0``,
       which zeroes bit 0 of an ID read; its input ``_13217_`` is the read data bit of 1.0,
       whose ID had bit 0 set
     - ``D`` moved to ``_13217_``, no cell; ECO 1's ``AND2`` loses its load, and with it the
       ``NAND2`` that drives it, so both stay in place as dead logic
   * - 2.0
     - ``s_axil_bresp[1]``
     - next state by ``AO32`` ``_32392_``; the write response bit on ``B2`` (net ``_12100_``);
       the decode as the AND of ``_08527_`` (``write_addr[2]`` low) and ``_12010_``
     - ``AOI21`` (``_08527_``, ``_12010_``, ``_12100_``) and ``INV`` into ``_32392_/B2``
   * - 2.0
     - ``s_axil_rdata[0]``
     - next state by ``AO332`` ``_32414_``, whose ``A2`` and ``A3`` carry the read data bit of
       every address but STATUS (net ``_13198_``, gated there by the read handshake); the ID
       select (``read_addr`` equal to 0x00) is net ``_13172_``
     - ``NOR2`` (``_13172_``, ``_13198_``) and ``INV`` into ``_32414_/A2`` and ``A3``

Spares and groups
~~~~~~~~~~~~~~~~~

One group serves the whole change of a top. The script takes, among the complete groups
whose wire to the pins that they join is 150 um or less in all, the one whose loss leaves the
fewest flops beyond 40 um of another complete group, and then the shortest wire. The budget
holds because every path that the change joins is on ``clk_lite``, with more than 400 ps of
setup slack at SS (below): with the kit's wire values and the x1 spares' slopes of section
*ECO 4: spare cells*, 150 um costs 100 to 195 ps at SS. The wire is the Manhattan distance from
the group's centre to each cell that the change joins, out and back counted once each.

.. list-table::
   :header-rows: 1

   * - top
     - group and centre (um)
     - spares used
     - wire (um)
     - cost at SS (ps)
     - flops beyond reach without the group
   * - 1.5
     - ``g03`` at 46.42, 28.20
     - ``aoi21``, ``inv0``
     - 16.1
     - 11 to 21
     - 0
   * - 2.0
     - ``g03`` at 55.25, 30.74
     - ``aoi21``, ``inv0``, ``nor2``, ``inv1``
     - 49.4 and 61.9
     - 34 to 64 and 42 to 81
     - 1 (``u_tile.u_axi.write_beat[0]``)

At the 2.0 top the nearest group, ``g02``, is 58 um from the pins but its loss would leave 11
flops beyond reach. The two groups whose loss leaves none, ``g06`` and ``g08``, lie 740 um and
more away, and no reserve group of either top (review row E66) is within the budget. After the
change ``g03`` is incomplete at both tops. The spare check of each ECO top names the used spares
and measures the reach of the remaining complete groups. The flops that it finds beyond reach
have no target, and their count goes into the run record and the integration notes.

Timing
~~~~~~

The joined registers and their fan-in are on ``clk_lite``. Worst slack at the two registers on
the released tops, from their extracted wires (setup at SS, hold at FF, functional mode):

.. list-table::
   :header-rows: 1

   * - top
     - ``s_axil_bresp[1]`` setup
     - ``s_axil_rdata[0]`` setup
     - ``s_axil_bresp[1]`` hold
     - ``s_axil_rdata[0]`` hold
   * - 1.5
     - 439.4
     - 467.4
     - 67.0
     - 74.1
   * - 2.0
     - 531.6
     - 583.3
     - 70.2
     - 62.9

Two x1 gates add about 30 ps at SS, and the wire at most 81 ps, so setup keeps more than 300 ps.
Hold is not improved everywhere. At the 1.5 top the read join takes ECO 1's ``AND2`` out of
every path into ``s_axil_rdata[0]``, which loses one gate delay of hold, and the write join
replaces four cells behind ``_08519_`` by three. ``_08519_`` (1.5) and ``_08527_`` (2.0) also
drive a scan input (of ``buf_sel`` and of ``tile_ctrl[4]``), so a shift path is rerouted too.
Each changed net is routed again whole, with one load more or less, so every path through it
gets new wire (``_08519_``, ``_10004_`` and ``_10093_`` lead to about 250 ``clk_lite``
endpoints at the 1.5 top). These are measured, not argued: flat timing of each ECO top with its
grade's released partition is run again in every mode at SS and FF, each clock alone, and the
run record gives the slack at the two registers and the two scan hops before and after. 1.6
must keep +20 ps of setup and +5 ps of hold, and 2.1 must not make the grade's listed flat
setup miss (``m_axi_wready`` to the store queue's staging macro, +18.10 ps) worse.

Layers and masks
~~~~~~~~~~~~~~~~

The change uses M2 to M4 and the vias V1 to V3, as section *ECO 4: spare cells* planned. Each
V1 lands on a cell's M1 pin, inside its shape, so the M1 mask keeps its shapes. The masks that
change are V1, M2, V2, M3, V3 and M4; every base layer, M1 and everything from V4 up (the
top's pins on M4, M6 and M7 are held as pins, its straps on M5 to M9) stay. The top has no metal
fill; its filler and decap cells are base-layer cells and stay where they are.

The router moves neighbours and ignores fixed wires, so the changed nets are routed in a
session of their own, read from DEF. There every other net becomes special, and the nets with
any wire in the box that holds every pin of the changed nets, widened by 20 um, keep all their
shapes as special wires, which the router treats as obstructions. Global and detailed routing then see only the changed nets, on M2 to
M4, and their wiring is spliced into the released DEF in place of theirs. Every other net's
wiring is the released text, so the nets rerouted are exactly the changed nets. The kit has no
antenna rule (review row E77), so the charge on the new wires into the spares' x1 inputs is not
checked; the run record gives their lengths.

Scan
~~~~

The spares used are gates. No flop changes and no chain is stitched again, so every chain keeps
its released order and length, and the shift of every chain is simulated on each ECO netlist.
The project has no test patterns, so the capture coverage of the new gates is not measured.
ECO 1's two gates at the 1.5 top drive nothing observable after the change, so their stuck-at
faults cannot be detected; they still load ``_13217_``, the read handshake and the ID select
as before.

Goals and sign-off
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 1.6
     - 2.1
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - nets rerouted
     - 8: the tie net ``spare_g03_low_logic``, ``_08519_``, ``_10004_``, ``_10093_``, the new
       ``eco6_write_n`` and ``eco6_write``, ``eco1_net_read_data0`` and ``_13217_``
     - 10: the tie net, ``_08527_``, ``_12010_``, ``_12100_``, ``_13172_``, ``_13198_``, and
       the new ``eco6_write_n``, ``eco6_write``, ``eco6_read_n``, ``eco6_read``

Sign-off configurations ``pls_top_eco6`` and ``pls_top_1120mhz_eco6`` include the limits of
their grade, take the released partition of their grade, and hold a ``[frozen]`` table against
the released top's ``final.def`` that keeps ports, pins, pin order, outline, base layers and
the clock tree, and the wires, vias and fill of M5 to M9 and V4 to V8. Their goals are the
figures above. The project's own checks of each ECO top are those of its release, and a
comparison of every GDS layer below V1 with the released GDS, whose fault case moves one cell.

Tests
~~~~~

The RTL, model and testbench changes are patches in ``eco/``, applied after those of ECO 1 to
ECO 3 to copies of 1.5's sources and of the grade's. The register test expects SLVERR for
writes to ID and STATUS (with and without full strobes, and while a job runs), a good write on
either side of a refused one, a start right after a refused write, back-to-back writes to ID
and BUF_SEL, a write to ID in the first cycle after ``axil_rst_n`` ends, a read of ID beside a
write to it, and the new ID. Every changed RTL line has mutants.


ECO 7: register file reset at power-up
--------------------------------------

``clk_lite`` is held low from the first core edge in reset, so at power-up the register
file and its reset synchronizer ``u_lite_reset`` may have had no edge when the core leaves
reset. The first ``clk_lite`` edge then comes with the core's first edge out of reset, and
the register file runs for that edge on its power-up state. A copy of a TILE_CTRL write with
start set in ``write_open`` and the write registers, with the synchronizer's second stage at 1,
sends ``start_request`` to the core, which starts a job on whatever TILE_BASE and TILE_PITCH
hold. The register reset that follows clears the registers but not the job.

ECO 7 adds a second synchronizer of ``axil_rst_n`` on ``clk``, ``u_lite_early_reset``, which
runs while the core is in reset, and resets the register file with the AND of both
synchronized resets. At the 1.12 GHz grade the pin is launched on ``axil_clk`` and timed as an
input of the link, so there the pin itself takes the place of the second synchronizer (a
patch for the grade alone). In the power-up order of *BICHIR-PLS integration notes*, section
"Resets", ``axil_rst_n`` is low for at least four ``clk`` cycles before the core leaves reset,
so the new synchronizer's output is low at the first ``clk_lite`` edge and the register file
is reset at that edge. ``pls_lite_cross`` takes ``start_request`` only at a middle edge, the
first of which follows that ``clk_lite`` edge, so no state from before the register reset
reaches the core. The same holds for ``done_seen``; descriptors, BUF_SEL and the job fields
reach the core only through a job or a shader request, and no shader request is accepted
before the register interface is out of reset.

What each reset alone does:

- A core reset alone leaves ``axil_rst_n`` high, so the new synchronizer stays high and the
  register file keeps its state, as before.
- A register reset alone resets the register file earlier than before, when the third
  ``axil_clk`` edge after the fall reset it. At 1.06 GHz the ``clk`` synchronizer's output
  falls at the first ``axil_clk`` edge after the fall (or at the next ``clk`` edge, if its
  first stage misses the ``clk`` edge between), and the register file takes it at the second
  edge in the gates, where the path is timed with its hold check, and at the first in
  simulation of the RTL. At the 1.12 GHz grade, with the pin launched as the grade requires,
  the register file takes it at the first edge in both. *BICHIR-PLS interface*, section
  "Clocks and resets", gives which writes in progress are taken.
- At the release of ``axil_rst_n`` the ``clk`` synchronizer rises no later than ``u_lite_reset``
  (both sample the pin on the same ``clk`` edges, and ``u_lite_reset`` needs two ``clk_lite``
  edges), so the register file leaves reset with ``u_lite_reset`` as before, and the
  register link's readies and valids, which stay gated by ``axil_rst_n`` and ``u_lite_reset``
  alone, open at the same edge.

The change in layout
~~~~~~~~~~~~~~~~~~~~

Each grade takes the change as an ECO on its released routed top, with the shared ECO stage
``flow/top_eco.tcl`` and ``eco/eco7_netlist.tcl``, which finds every object by query. At 1.06
GHz it adds two ``SDFHx1`` flops on the ``clk`` leaf nearest to ``u_lite_reset`` with an
inverter between them, inserted in the scan chain behind ``u_lite_reset.stage2``, and an
``OR2`` of both second stages' complements, which takes over the register file's part of the
reset tree. At the grade an inverter of the pin takes the second stage's place.
Loads of that tree whose fan-out reaches a port of the register link stay on the plain
synchronizer (on the 2.1 top one ``AND3`` pin, through a new inverter). New cells go to free
sites with every released cell locked, hold is padded on the changed ends, and the changed
nets are routed again. The partitions of both grades are the released ones.

At the 1.12 GHz grade ``axil_rst_n`` is timed as an input of the register link, launched on
``axil_clk`` within 600 ps. A synchronizer on ``clk`` would take it on the next ``clk`` edge,
half a period of the link's clock after the launch, and the 600 ps of input delay count
against the bound of one core period that such a path may have. The pin's path into the
register file's reset is instead a path of the link's clock, with the link's period and its
hold check, as the path into ``u_lite_reset`` is; in scan test the pin also reaches the
register file's reset, timed there as any input. At 1.06 GHz the bound of one core period on
both reset pins covers the path into the new synchronizer.

Goals for each top: no released cell moved or removed, at most 12 cells added and 4
resized, at most 60 nets routed again, the grade's limits met, and the flat-timing margins of
the release kept (1.6: +20 ps setup, +5 ps hold; 2.1: its listed setup miss no worse than
+18.10 ps). Sign-off configurations ``pls_top_eco7`` and ``pls_top_1120mhz_eco7`` hold a
``[frozen]`` table against the released top that keeps ports, pins, pin order, outline,
placement and the clock tree (at 1.06 GHz but for the two new flops).

Tests
~~~~~

The testbench patch adds ``test=power_up``: a power-up in the documented order from the
start state above, with no register access, which must show no L2 valid and STATUS 0 after
the register reset. It runs in both simulators and on both grades, and fails on the sources
without the change. Every changed RTL line has mutants.
