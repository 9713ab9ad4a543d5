BICHIR-PLS tile engine
======================

The tile engine ``pls_tile_engine`` (instance ``u_tile`` of ``pls_top``) moves one tile
buffer between the four partitions and a surface in the L2. A store reads the 1,024 pixels
of the buffer, converts each one to the surface format and writes the surface. A load reads
the surface, converts each pixel to the variable's format and writes the buffer under the
variable's byte mask. Pixels flow at one a cycle in either direction, for every surface
pixel size from 1 to 16 bytes. The link, L2 and format rules it follows are those of
*BICHIR-PLS interface*.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - contents
   * - ``pls_tile_engine``
     - job binding, job state, the converter's stall
   * - ``pls_tile_seq``
     - partition-order issue on the four tile links, link registers, command credits
   * - ``pls_tile_reorder``
     - three 128-bit entries for each partition, raster pop of a store, response credits,
       acknowledge count of a load
   * - ``pls_fb_conv``
     - framebuffer converter, four ``pls_unpack_channel`` and four ``pls_pack_channel``
   * - ``pls_tile_gearbox``
     - pixels into 128-bit beats (store), beats into pixels (load)
   * - ``pls_tile_queue``
     - 128 x 128-bit queue on two ``pls_regfile_128x64``, instances ``u_storeq`` and
       ``u_loadq``
   * - ``pls_axi_master``
     - burst walk, L2 address, data and response channels

.. list-table:: Ports
   :header-rows: 1

   * - group
     - ports
     - meaning
   * - clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``
     - ``rst_n`` is the top's synchronized core reset, ``scan_en`` the test enable of the
       clock gates
   * - job
     - ``job_start``, ``job_load``, ``job_buf``, ``job_whole``, ``job_var_fmt[3:0]``,
       ``job_var_chan[1:0]``, ``job_var_offset[3:0]``, ``job_surf_fmt[3:0]``,
       ``job_surf_chan[1:0]``, ``job_base[39:4]``, ``job_pitch[19:4]`` (``[15:4]`` in release 1.0)
     - the TILE_CTRL fields with the variable's descriptor, base and pitch, taken with a
       one-cycle ``job_start`` while ``job_busy`` is 0
   * - buffer state
     - ``buf_idle[1:0]``
     - buffer ``b`` has no shader request in flight
   * - job state
     - ``job_busy``, ``job_done``, ``job_error``
     - busy from the start to the end of a job, one-cycle pulses at its end and for each
       error response
   * - tile links, index ``p`` for ``u_part<p>``
     - ``tc_valid[3:0]``, ``tc_quad[4]``, ``tc_data[4]``, ``tc_credit[3:0]``,
       ``tr_valid[3:0]``, ``tr_data[4]``, ``tr_credit[3:0]``, ``tile_write``, ``tile_buf``,
       ``tile_mask[15:0]``
     - the partitions' tile command, response and job ports
   * - L2
     - ``m_axi_*``
     - the L2 port of ``pls_top``, directly

The data path of a store is partition links, reorder, converter, gearbox, store queue and
W channel. A load runs the other way: R channel, load queue, gearbox, converter, reorder
and partition links.

Job binding
-----------

``job_start`` is taken when ``job_busy`` is 0. The job fields come from the register
interface's clock, so they are captured into plain registers in that cycle, with no logic in
front of them, and decoded in the following cycle. A whole-pixel job is decoded as a
variable and a surface of four UINT32 channels at offset 0, which the converter passes
through bit for bit. The walk's base address and pitch are captured by the L2 master's own
address registers.

.. list-table:: Decoded job settings
   :header-rows: 1

   * - setting
     - store
     - load
   * - converter source
     - variable format, channels and offset
     - surface format and channels, offset of the pixel in its beat
   * - converter target
     - surface format
     - variable format
   * - repeat period of the converted value
     - surface pixel size
     - variable size
   * - ``tile_write``, ``tile_buf``
     - 0, job buffer
     - 1, job buffer
   * - ``tile_mask``
     - the variable's bytes (all 16 for a whole pixel)
     - the variable's bytes (all 16 for a whole pixel)

``tile_write``, ``tile_buf`` and ``tile_mask`` are registers held until the next job. After
the decode cycle the job waits until ``buf_idle`` of its buffer, sampled by a register, is 1.
From then on no further check of ``buf_idle`` is made.

Raster walk and partition order
-------------------------------

Pixel ``(x, y)`` lies in quad ``q = {y[4:1], x[4:1]}`` at lane ``l = x[0] + 2*y[0]``, in
partition ``(l + s(q)) mod 4``, where ``s`` is ``pls_pkg::quad_rotation``. For the aligned
group ``x = 4k`` to ``4k + 3`` of row ``y``, the pixel at raster position ``j`` lies in
partition ``(j + c) mod 4`` with

.. code-block:: text

   c = (s({y[4:1], k, 1'b0}) + 2*y[0]) mod 4

The sequencer walks 1,024 commands in the order row, group, partition. Partition ``p`` is
sent the pixel at raster position ``(p - c) mod 4`` of the group, so each link carries one
pixel every four cycles. A command leaves only while its link holds a command credit (the
link starts with ``TC_CREDITS``, gains one on each ``tc_credit`` pulse, and spends one for
each pixel). A store sends one beat a pixel. A load sends two beats, bits 63:0 and then bits
127:64, both with the pixel's quad, and the next link starts in the cycle of the second beat.

Reorder
-------

Each partition has three 128-bit entries, each half behind its own clock gate. Both
directions use them as a queue in arrival order.

In a store the two beats of each response fill an entry, and pixels leave the entries in
raster order: position ``j`` of each group is taken from partition ``(j + c) mod 4``.
Responses arrive in partition order, so a pixel can wait up to four cycles for its turn. The
partition's own credit loop, from a ``tr_credit`` pulse to the next complete response, takes
seven cycles, and with ``TR_CREDITS`` of 2 the loop has eight cycles for two pixels. The
wait would not fit into that loop. The third entry lets the credit of a pixel go back as its
first beat arrives, as long as

.. code-block:: text

   TR_CREDITS - owed + occupied < 3

where ``owed`` counts the pixels whose credit has not yet gone back and ``occupied`` the
entries in use. Every pixel still gives exactly one pulse, and the partition never holds more
than ``TR_CREDITS`` credits. With two entries and the credit given at the pop, a store ran at
1.16 cycles a pixel against the partition's RTL.

In a load the converted pixels arrive in raster order and are written to their partition's
queue. The sequencer takes each partition's pixel in partition order. The converter stalls
while the queue of the partition due next is full.

In a load ``tr_credit`` follows each acknowledge one cycle later, and the acknowledges are
counted a cycle after they arrive.

Framebuffer converter
---------------------

The converter takes one pixel a cycle through five register stages. All stages advance
together on one ``advance`` signal, which is 1 throughout a store. In a load it is 0 while
the output pixel's partition queue is full.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - logic in front of it
   * - 0
     - four source fields, 32 bits each
     - source value extraction and channel split
   * - 1, 2
     - unpack A and B (``pls_unpack_channel``)
     - the unpack's own
   * - 3, 4
     - pack A and B (``pls_pack_channel``)
     - the pack's own
   * - output
     - none
     - target placement and repetition

The source value of a store lies at the variable's offset in the tile pixel, and that of a
load at the pixel's offset in its beat. Both offsets are multiples of the value's size, so
byte ``i`` of the value needs only the offset bits above the highest set bit of ``i``. Channel
``c`` starts ``c`` channel widths into the value. R11G11B10F gives its fields from bits 0, 11
and 22, and RGB10A2 from bits 0, 10, 20 and 30, each right-aligned. Channels beyond the
source's count are set to zero before unpacking, so they read 0. Channel 3 of R11G11B10F
always has a value of 1.0, which the unpack gives.

The pack outputs are placed side by side in the target format, and the resulting value is
repeated across all 16 bytes with a period of its size. The value then lies at every
aligned offset. The gearbox of a store takes the bytes of its slot, and in a load the
partition writes only the bytes of ``tile_mask``.

Gearbox
-------

In a store the beat register has 16 byte lanes, each behind its own clock gate. A pixel of
``bpp`` bytes goes to slot ``k`` of the ``16 / bpp`` slots of the beat, and the full beat is
written to the store queue in the next cycle, while the first slot of the next beat is
loaded.

In a load the load queue's read data holds the current beat. The pixel at slot ``k`` starts
at byte ``k * bpp``. The next beat is read in the cycle in which the last pixel of the
current one enters the converter, so a 16-byte surface gets one beat a cycle.

Staging queues
--------------

``u_storeq`` and ``u_loadq`` each hold 128 beats of 128 bits in two ``pls_regfile_128x64``,
``u_lo`` with bits 63:0 and ``u_hi`` with bits 127:64, written and read at the same address.
A beat becomes readable in the cycle after its write, because the macro returns the old word
when a read meets a write of the same word. A read is taken off the counts a cycle late, and
the read pointer takes its enable through a clock gate, since on the store side the read
follows ``m_axi_wready`` within the cycle.

Space is reserved before data is committed. A store reserves a beat when the first pixel of
that beat leaves the reorder, so the converter and the gearbox never stall. A load reserves
a burst's beats before its read address is offered, so ``m_axi_rready`` never falls. A beat's
space is given back when it is read out.

L2 master
---------

Row ``y`` starts at ``base + y * pitch`` and is ``32 * bpp`` bytes, or ``2 * bpp`` beats.
Each burst takes the fewest of 16 beats, the beats left in the row and the beats left in the
4 KB page, so a row of 16-byte pixels needs two bursts, or three where it crosses a page.

.. list-table:: Bursts of a row starting on a 512-byte boundary
   :header-rows: 1

   * - bpp
     - beats a row
     - bursts a row
     - bursts a job
   * - 1
     - 2
     - 1
     - 32
   * - 2
     - 4
     - 1
     - 32
   * - 4
     - 8
     - 1
     - 32
   * - 8
     - 16
     - 1
     - 32
   * - 16
     - 32
     - 2
     - 64

One address register and one length register drive both the read and the write address
channels, since a job uses only one of them. The next burst is worked out in the cycle after
a handshake and its length in the cycle after that, so an address is offered at most every
fourth cycle, which is ample for bursts of two or more beats. The walk keeps the start of the next row and the next page number in
registers, so neither adder lies in front of the page check.

.. list-table:: Constant outputs
   :header-rows: 1

   * - ports
     - value
   * - ``m_axi_arid``, ``m_axi_awid``
     - 0, 1
   * - ``m_axi_arsize``, ``m_axi_awsize``
     - 4
   * - ``m_axi_arburst``, ``m_axi_awburst``
     - 1 (INCR)
   * - ``m_axi_araddr[3:0]``, ``m_axi_awaddr[3:0]``, ``m_axi_arlen[7:4]``, ``m_axi_awlen[7:4]``
     - 0
   * - ``m_axi_wstrb``
     - all ones

The length of each write burst is queued, four deep, when its address is offered. Write
data may then flow before ``m_axi_awready``, and a write address waits only for room in that
queue. The W register loads from the store queue's read data whenever it is empty or its
beat is taken, which gives one beat a cycle.

R beats and B responses enter registers first. ``m_axi_rready`` and ``m_axi_bready`` are 1
from the first cycle after reset. Every R beat is written to the load queue and every B
response counted, whatever its ID. A response with SLVERR or DECERR, or with an ID other
than the one issued, gives a one-cycle ``job_error`` pulse two cycles after it arrives.
``m_axi_rlast`` is not used, because beats are counted.

End of job and reset
--------------------

A store ends when every burst has been offered and accepted and every B response has
arrived. A load ends when the acknowledges of all 1,024 pixels have been counted. In that
cycle ``job_done`` pulses and ``job_busy`` falls. The command credits are not cleared at a
job's start, so credits that return after the last pixel count for the next job.

``rst_n`` resets every control register of the engine and ends a job at once. The valids
and readies of the L2 port, ``tc_valid``, ``tr_credit``, ``job_busy``, ``job_done`` and
``job_error`` are 0 from the first edge of reset, and the credits return to
``TC_CREDITS``. The partitions and the L2 are reset with the same signal, so nothing owed
on either side survives the reset.

Port timing
-----------

Every output comes straight from a register. Inputs from the far side of a link reach only
shallow logic.

.. list-table::
   :header-rows: 1

   * - input
     - what it reaches in its cycle
   * - ``job_*``, ``buf_idle``
     - capture registers and the clock gates of the walk's address registers
   * - ``tr_valid``, ``tr_data``
     - the reorder entries' clock gates and data, and the beat pointers
   * - ``tc_credit``
     - the three-bit credit counters
   * - ``m_axi_wready``
     - the W register's clock gate, the store queue's read enable and read-pointer clock gate
   * - ``m_axi_arready``, ``m_axi_awready``
     - the valid registers and a handshake register
   * - ``m_axi_rvalid``, ``m_axi_bvalid``
     - the R register's clock gate and the response registers

Verification
------------

``tb/pls_tile_tb.sv`` drives the engine with an L2 model and either four partition models or
four ``pls_part`` (bench parameter ``REAL_PARTITIONS``) with their shader side idle. It
checks whole-pixel and converted stores and loads against its own format reference, for
every surface pixel size and every format, under random ready back-pressure on the L2 and
random delays in the partition models. It also checks that each pixel reaches its partition
and quad exactly once and in partition order, the AXI rules of *BICHIR-PLS interface*, the
wait for ``buf_idle``, the error pulses, and a core reset in the middle of a store and of a
load, each with a transfer waiting, followed by a job started in the first cycle after
reset. ``make tile-test`` runs both builds with two seeds each.

With no back-pressure the links carry one pixel a cycle once the first group has passed.
A job of 1,024 pixels takes about 30 cycles more than that, for the walk's start, the
converter's five stages, the queues and the L2 model's latency.
