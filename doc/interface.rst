BICHIR-PLS interface
====================

This page gives what is seen at the ports and registers of ``pls_top``, and at the
ports of ``pls_part``, in enough detail to verify the design from it. Clocking,
floorplan and the pipeline are in *BICHIR-PLS specification*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``
     - in
     - core clock, 0.943 ns
   * - ``rst_n``
     - in
     - core reset, active low, any timing; synchronized inside. Also the reset of the L2
       link and of the shader port, so the L2 side and the shader core are reset with it
   * - ``axil_rst_n``
     - in
     - register-interface reset, active low, any timing; synchronized inside. Also the
       ARESETn of the register link, so the AXI4-Lite master is reset with it
   * - ``axil_clk``
     - out
     - ``clk`` divided by 2 (``clk`` itself when ``test_mode`` is 1), held low while the
       core domain is in reset; the AXI4-Lite master outside must run on it
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1 during scan test, 0 in functional operation; from release 1.3 it also holds
       ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_rvalid`` and
       ``s_axil_bvalid`` low
   * - ``scan_in[11:0]``
     - in
     - scan chain inputs; chains 0 to 7 run through ``u_part0`` to ``u_part3`` (two each),
       8 to 11 through the top's own registers
   * - ``scan_out[11:0]``
     - out
     - scan chain outputs

A reset is asserted for at least four cycles of the clock it belongs to
(``clk`` for ``rst_n``, ``axil_clk`` for ``axil_rst_n``), and is free of glitches. Because
``axil_clk`` stops while the core is in reset, the four ``axil_clk`` cycles of an
``axil_rst_n`` pulse must fall while the core is out of reset. Both reset inputs pass
through two-stage synchronizers. The register interface leaves reset two or three
``axil_clk`` cycles after ``axil_rst_n`` rises. The core reset is registered three times
more for its distribution, so the core leaves reset five or six ``clk`` cycles after
``rst_n`` rises.

``rst_n`` is also the ARESETn of the L2 link. From release 1.2, ``m_axi_arvalid``,
``m_axi_awvalid`` and ``m_axi_wvalid`` are low in every cycle in which ``rst_n`` is low,
counting the cycle of its fall, and stay low after it rises until the core has left reset, so
no AR or AW handshake takes place from the fall until the core has left reset. Any pulse of
the general minimum is then safe. The valids fall with the pin through gates, so the cycle
of the fall counts when ``rst_n`` is driven from a ``clk`` register and reaches the pin
within 300 ps of the edge; a later fall may reach the L2 one cycle later.

.. list-table:: Reset entry of the L2 link by release
   :header-rows: 1

   * - release
     - valids while ``rst_n`` is low
     - core reset pulse needed while the L2 port may be busy
   * - 1.0, 1.1
     - may stay high until the core enters reset, five or six ``clk`` cycles after the fall
     - at least seven ``clk`` cycles: a pulse of four to six can end at the L2 before it
       starts in the core, and the L2 then takes a read burst that the core forgets, whose
       beats overflow the load queue after the core's reset
   * - 1.2, 1.3
     - low from the cycle of the fall until the core has left reset
     - the general minimum of four ``clk`` cycles

``rst_n`` is also the reset of the shader port, and the shader core must be reset with it.
From release 1.3, ``sh_req_ready`` and ``sh_rsp_valid`` follow the same rule as the L2
valids: both are low in every cycle in which ``rst_n`` is low, counting the cycle of its
fall, and stay low after it rises until the core has left reset. No request is taken and no
response is returned in that time. The responses that the core still holds are dropped with
the rest of its state, since a shader core in reset could not take them. A request that the
shader presents in the cycle of the fall, and later until the core enters reset, may still be
taken inside the core, as may a response be popped, while the port shows no handshake; the
core's reset drops them, the shader presents such a request again after the reset (or drops
it in its own reset), and such a write may reach the pixel storage first, as the writes
of the dropped requests may. The cycle of the fall counts under the timing of the L2 valids
(``rst_n`` from a ``clk`` register, at the pin within 300 ps of the edge).

``axil_rst_n`` is the ARESETn of the register link. From release 1.3, ``s_axil_awready``,
``s_axil_wready`` and ``s_axil_arready`` are low from the cycle in which ``axil_rst_n``
falls until the register interface has left reset, so no AW, W or AR handshake takes place
in that time, and ``s_axil_rvalid`` and ``s_axil_bvalid`` are low in every ``axil_clk``
cycle in which ``axil_rst_n`` is low, counting the cycle of its fall. A register access in
the first ``axil_clk`` cycle after the register interface has left reset is served normally.
The cycle of the fall counts when ``axil_rst_n`` is driven from a register on the rising edge
of ``axil_clk`` and reaches the pin within 915 ps of the edge. A fall at any other time is
still taken, but the outputs may change anywhere in that cycle and fall one cycle later, so
the master treats the link as in reset from the edge at which it takes its reset low.

The register file itself runs until it is reset. A write whose readies were raised at the edge
before the fall, or at the first edge after it, is taken inside at the next edge, while the
port shows no handshake, if the master's valids are still high there (as those of a master
that resets on its clock are) and the register file is not reset at that edge. Up to releases
1.6 and 2.1 the register file is reset at the third ``axil_clk`` edge after the fall, its
reset having arrived at the second, so such a write is taken and its register changes act
until then. In release 1.7 it is reset at the second edge after the fall in the gates and at
the first in simulation of the RTL (there the register file's clock comes from a divider flop,
so it samples the new ``clk`` synchronizer after that synchronizer's change at the first
edge): such a write may or may not be taken, and a start that is taken runs to its end. In
release 2.2, with ``axil_rst_n`` launched as the grade requires (*BICHIR-PLS integration
notes*, section "The 1.12 GHz grade (release 2.0)"), it is reset at the first edge after the
fall in the gates as in the RTL, so such a write is never taken there. A TILE_CTRL start that
is taken outlives the reset: the job runs to its end with the parameters held before the
reset, STATUS shows it busy and then done, and the writes that busy refuses are refused
meanwhile. A DESC or BUF_SEL write that is taken binds the shader requests accepted until the
register file is reset. After a reset of the register link a driver therefore polls
STATUS.busy until it reads 0 before it programs a register, and before it reuses memory that a
job may use.

.. list-table:: Reset entry of the shader port and the register link by release
   :header-rows: 1

   * - release
     - ``sh_req_ready`` and ``sh_rsp_valid`` after ``rst_n`` falls
     - register link after ``axil_rst_n`` falls
   * - 1.0, 1.1, 1.2
     - may stay high until the core enters reset, five or six ``clk`` cycles after the fall.
       A shader core that resets with ``rst_n`` must leave reset no earlier than the core
       (six ``clk`` cycles after ``rst_n`` rises), or a request it sends first can be taken
       and then dropped by the core's reset
     - ``s_axil_rvalid`` and ``s_axil_bvalid`` may stay high until the register interface
       enters reset, two or three ``axil_clk`` cycles after the fall, and the readies may be
       high then too; a pulse that ends at the master before the register interface has
       reset can let the master start a transfer that the reset drops
   * - 1.3
     - low from the cycle of the fall until the core has left reset; any pulse of the
       general minimum is safe whatever the shader core's reset does
     - readies and valids low from the cycle of the fall until the register interface has
       left reset

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low, ``axil_rst_n`` high
     - Every request and response held in the core is dropped, and no response is returned for
       them. The in-flight counts return to 0. A running tile job ends: STATUS.busy falls,
       STATUS.aborted rises, and the job is never restarted. STATUS.error keeps its value.
       An error response that the L2 port takes more than one ``clk`` cycle before ``rst_n``
       falls always sets it, and one taken later may be lost. A job whose last B response
       (store) or last tile acknowledge from a partition (load) is taken fewer than N
       ``clk`` cycles before ``rst_n`` falls may read aborted instead of done, because the
       register file takes the job's end a few cycles after the core. N is 1 when that
       response is taken at a rising edge of ``axil_clk``, and 2 when it is taken at the
       ``clk`` edge between two rising edges of ``axil_clk``. Descriptors, BUF_SEL and the
       tile-job registers keep their values. ``sh_req_ready``, ``m_axi_arvalid``,
       ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready``, ``m_axi_bready``,
       ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low while the
       core domain is in reset, and from 1.3 ``sh_req_ready`` and ``sh_rsp_valid`` are low from
       the cycle of the fall (section above). ``rst_n`` is the ARESETn of the L2 link and the
       reset of the shader port, so the L2 side and the shader core must be reset with it and
       drop their outstanding transfers.
   * - ``axil_rst_n`` low, ``rst_n`` high
     - Descriptors, BUF_SEL, the tile-job registers and STATUS return to their reset values
       (from 1.3, STATUS.error is set again if the core still holds a failing job's error,
       below).
       A transfer in progress on the AXI4-Lite port is dropped, and the master outside must be
       reset with it. ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low,
       and from 1.3 they and ``s_axil_rvalid`` and ``s_axil_bvalid`` are low from the cycle
       of the fall (section above).
       The core finishes every request that it has accepted, each with the descriptor and
       buffer that it was accepted with, and a running tile job runs to its end with the
       parameters it started with. Until it ends, STATUS.busy reads 1 and the writes that
       busy refuses are refused; from its end STATUS.done reads 1, and no read returns
       neither (1.0 and 1.1: done rises one ``clk_lite`` cycle after busy falls, so one read
       in between returns neither). From 1.3 STATUS.error reads 1 with done if the job had an
       error response, before or after the register reset (1.0 to 1.2: an error response
       before the register reset, or while the register interface is in reset, is lost, and
       done reads 1 without error). A core reset before the job's end aborts it as above.
       Requests accepted while the descriptors read invalid return ``sh_rsp_err``.

Both resets together, in either order or one inside the other, reset both domains. A core
reset that comes while the register interface is in reset, before the register file has
taken a running job's end, loses the job's outcome: STATUS reads 0 afterwards, as if no job
had run, although the job may have written memory.

After a reset ends, the first cycle in which a ready is high may carry a transfer, and it is
served normally.

Shader request port
-------------------

All signals are on ``clk``. A transfer takes place on a rising edge where ``sh_req_valid``
and ``sh_req_ready`` are both 1. Once ``sh_req_valid`` is 1 it must stay 1, with the other
request signals unchanged, until the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``sh_req_valid``
     - 1
     - a request is offered
   * - ``sh_req_ready``
     - 1
     - out: the request is taken at this edge
   * - ``sh_req_write``
     - 1
     - 1 write, 0 read
   * - ``sh_req_quad``
     - 8
     - quad index: column in bits 3:0, row in bits 7:4
   * - ``sh_req_cov``
     - 4
     - coverage, bit ``l`` for lane ``l``
   * - ``sh_req_var``
     - 4
     - variable, the index of its descriptor
   * - ``sh_req_tag``
     - 8
     - returned unchanged with the response
   * - ``sh_req_data``
     - 512
     - write data; lane ``l`` channel ``c`` is bits ``128*l + 32*c + 31`` to ``128*l + 32*c``

Lane ``l`` of quad ``q`` is the pixel ``x = 2*q[3:0] + l[0]``, ``y = 2*q[7:4] + l[1]``.
Each channel is an FP32 value for the UNORM, SNORM, FLOAT and packed formats, and an
unsigned or two's-complement 32-bit integer for UINT and SINT.

Shader response port
--------------------

Every accepted request returns exactly one response, in the order of acceptance, unless a
core reset drops it. A write's response carries zero data. From release 1.3 a response that
is offered when ``rst_n`` falls is withdrawn in that cycle without a handshake, and dropped.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``sh_rsp_valid``
     - 1
     - a response is offered; it stays with its signals unchanged until taken
   * - ``sh_rsp_ready``
     - 1
     - in: the response is taken at this edge
   * - ``sh_rsp_quad``, ``sh_rsp_cov``, ``sh_rsp_var``, ``sh_rsp_tag``
     - 8, 4, 4, 8
     - the request's values
   * - ``sh_rsp_err``
     - 1
     - the variable's descriptor was invalid when the request was accepted; no storage was
       changed and the data is zero
   * - ``sh_rsp_data``
     - 512
     - read data, laid out as the request's; zero for a write, for an uncovered lane, and for
       channels that the format does not have (R11G11B10F gives 1.0, 0x3F800000, in channel 3)

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With ``sh_rsp_ready`` held at 1, a read accepted at edge 0 is offered as a response from
edge 9 on (10 for a four-channel format when ``CONV_CH`` is below 4), never later than edge
11, when no request ahead of it in flight takes more than one partition cycle (a
read-modify-write, or a four-channel read when ``CONV_CH`` is below 4) and no tile traffic
is on a partition bank that it or a request ahead of it in flight uses. In flight means
from acceptance to the response handshake. Every request enters every partition, and a
partition issues requests in order, so a read behind read-modify-writes to any word or
pixel, or behind a request that waits for a tile access to its bank, can be offered later.
The port takes one quad read or one whole-word write per cycle (every variable of 8 or 16
bytes), and one narrower write (a read-modify-write) every two cycles, for any mix of pixels.
At ``CONV_CH`` below 4 a four-channel format takes two cycles per quad. A four-channel
read-modify-write at ``CONV_CH`` below 4 also takes two cycles.

Requests on one pixel
~~~~~~~~~~~~~~~~~~~~~

Requests take effect in the order of acceptance. A read returns the data of every write
accepted before it, and of none accepted after it. Two writes to overlapping bytes of one
pixel leave the later one's bytes. Bytes outside a variable are never changed by a write to
it.

Descriptors and the shading-buffer select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is bound at acceptance to the descriptor of ``sh_req_var`` and to the shading
buffer, as they stand in that cycle. For a descriptor or BUF_SEL write, a request accepted at
or before the ``clk`` edge at which ``s_axil_bvalid`` rises uses the old value, and one
accepted at a later edge the new. A request that still waits in the port's registers keeps
the values it was bound to.

Pixel format rules
------------------

.. list-table:: Format codes
   :header-rows: 1

   * - code
     - format
     - bytes a channel
     - shader side
   * - 0
     - UNORM8
     - 1
     - FP32
   * - 1
     - SNORM8
     - 1
     - FP32
   * - 2
     - UNORM16
     - 2
     - FP32
   * - 3
     - FLOAT16
     - 2
     - FP32
   * - 4
     - FLOAT32
     - 4
     - FP32
   * - 5
     - UINT8
     - 1
     - uint32
   * - 6
     - UINT16
     - 2
     - uint32
   * - 7
     - UINT32
     - 4
     - uint32
   * - 8
     - SINT8
     - 1
     - int32
   * - 9
     - SINT16
     - 2
     - int32
   * - 10
     - SINT32
     - 4
     - int32
   * - 11
     - R11G11B10F
     - 4 bytes in all
     - FP32
   * - 12
     - RGB10A2 (unorm)
     - 4 bytes in all
     - FP32

Codes 13 to 15 are invalid. The channel count code is 0, 1 or 2 for 1, 2 or 4 channels; 3 is
invalid. Formats 11 and 12 must use code 2. A variable's size is its channel count times its
bytes a channel (4 for formats 11 and 12), so 1, 2, 4, 8 or 16 bytes. It lies at byte offset
``offset`` of the 16-byte pixel, which must be a multiple of the size. Channel ``c`` lies at
byte ``offset + c * bytes``, least significant byte first. R11G11B10F holds R in bits 10:0,
G in 21:11 and B in 31:22; RGB10A2 holds R in 9:0, G in 19:10, B in 29:20 and A in 31:30.

Pack (shader to storage). Rounding is to nearest, ties to even, wherever the result is not
exact.

.. list-table::
   :header-rows: 1

   * - format
     - rule
   * - UNORM8, UNORM16, RGB10A2
     - NaN gives 0. Clamp to [0, 1], then ``round(x * (2^n - 1))`` for an n-bit field.
   * - SNORM8
     - NaN gives 0. Clamp to [-1, 1], then ``round(x * 127)``; -128 is never written.
   * - FLOAT16
     - IEEE conversion: a finite value that rounds beyond 65504 gives infinity of its sign,
       results below the normal range are subnormal or zero, any NaN gives 0x7E00.
   * - R11G11B10F
     - Unsigned 11-bit (5-bit exponent, 6-bit mantissa) and 10-bit (5, 5) floats. Negative
       values and negative zero give 0, NaN gives exponent 31 with the top mantissa bit set
       and the rest clear, a finite value that rounds beyond the largest finite gives
       infinity, and small values become subnormal or zero. Channel 3 is ignored.
   * - FLOAT32, UINT32, SINT32
     - bits unchanged
   * - UINT8, UINT16
     - the uint32 is clamped to ``2^n - 1``
   * - SINT8, SINT16
     - the int32 is clamped to ``[-2^(n-1), 2^(n-1) - 1]``

FP32 subnormal inputs are taken at their value. Unpack (storage to shader):

.. list-table::
   :header-rows: 1

   * - format
     - rule
   * - UNORM8, UNORM16, RGB10A2
     - ``c / (2^n - 1)`` rounded to FP32
   * - SNORM8
     - ``c / 127`` rounded to FP32; -128 gives -1.0
   * - FLOAT16, R11G11B10F
     - exact value in FP32; infinities stay infinite, any NaN gives 0x7FC00000; channel 3
       of R11G11B10F is 1.0
   * - UINT8, UINT16
     - zero extension
   * - SINT8, SINT16
     - sign extension
   * - FLOAT32, UINT32, SINT32
     - bits unchanged

L2 port (AXI4 master)
---------------------

All signals are on ``clk``; ``rst_n`` is the link's ARESETn. Data is 128 bits, addresses
are 40 bits, and every burst is INCR (``m_axi_axburst`` 1) of full beats (``m_axi_axsize``
4), 1 to 16 beats, within a 4 KB page. Reads use ID 0 and writes ID 1 (``m_axi_arid``,
``m_axi_awid``). Write strobes are all ones. A response whose ID differs from the one issued
is taken and sets STATUS.error. The master never holds ``m_axi_rready`` low outside reset,
because load-queue space is reserved before each read burst is issued.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - read address
     - ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid[3:0]``, ``m_axi_araddr[39:0]``,
       ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``
   * - read data
     - ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid[3:0]``, ``m_axi_rdata[127:0]``,
       ``m_axi_rresp[1:0]``, ``m_axi_rlast``
   * - write address
     - ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awid[3:0]``, ``m_axi_awaddr[39:0]``,
       ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``
   * - write data
     - ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wdata[127:0]``, ``m_axi_wstrb[15:0]``,
       ``m_axi_wlast``
   * - write response
     - ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``

Register interface (AXI4-Lite slave)
------------------------------------

All signals are on ``axil_clk``, and ``axil_rst_n`` is the link's ARESETn. Addresses are
8 bits, data 32 bits. The slave takes one write (address and data together) and one read at a
time, each independently of the other, so a read and a write can be in progress together. An
unmapped address gives DECERR, whatever the strobes, and a read of it returns 0. An address
that is not a multiple of 4 is unmapped. A write to a mapped address with strobes other than
all ones is refused with SLVERR. A write to ID or STATUS changes nothing and is answered with
SLVERR (from releases 1.6 and 2.1; earlier releases answer it with OKAY). A write answered
with SLVERR or DECERR changes no register. There are no AxPROT ports.

.. list-table::
   :header-rows: 1

   * - channel
     - ports
   * - write address
     - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[7:0]``
   * - write data
     - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
   * - write response
     - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
   * - read address
     - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[7:0]``
   * - read data
     - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ID
     - read
     - 0x504C5305 (releases 1.6 and 2.1, see below)
   * - 0x04
     - BUF_SEL
     - read, write
     - bit 0: the shading buffer (reset 0)
   * - 0x08
     - STATUS
     - read
     - bit 0 busy, bit 1 done, bit 2 error, bit 3 aborted, bit 16 buffer 0 has requests
       in flight, bit 17 buffer 1 has requests in flight (reset 0). Bits 16 and 17 show the
       in-flight counts as they stood after the ``clk`` edge two before the edge at which
       ``s_axil_rvalid`` rises
   * - 0x0C
     - TILE_CTRL
     - read, write
     - bit 0 start (reads 0), bit 1 direction (0 store: tile to memory, 1 load: memory to
       tile), bit 2 buffer, bit 3 whole pixel, bits 7:4 variable, bits 11:8 surface format
       code, bits 13:12 surface channel count code (reset 0)
   * - 0x10
     - TILE_BASE_LO
     - read, write
     - bits 31:4 address bits 31:4 (reset 0)
   * - 0x14
     - TILE_BASE_HI
     - read, write
     - bits 7:0 address bits 39:32 (reset 0)
   * - 0x18
     - TILE_PITCH
     - read, write
     - bits 19:4 row pitch in bytes (reset 0), from release 1.1 (see below)
   * - 0x40 + 4v
     - DESC v (v = 0 to 15)
     - read, write
     - bits 3:0 format code, bits 5:4 channel count code, bits 11:8 byte offset, bit 31
       valid (reset 0)

Bits that no field names read 0, and writes to them are ignored.

.. list-table:: Registers that differ between releases
   :header-rows: 1

   * - release
     - ID
     - TILE_PITCH
     - largest row pitch
   * - 1.0
     - 0x504C5301
     - bits 15:4 row pitch; bits 31:16 and 3:0 read 0
     - 65,520 bytes
   * - 1.1
     - 0x504C5302
     - bits 19:4 row pitch; bits 31:20 and 3:0 read 0
     - 1,048,560 bytes
   * - 1.2
     - 0x504C5303
     - as 1.1
     - 1,048,560 bytes
   * - 1.3, 1.4, 1.5 and 2.0
     - 0x504C5304
     - as 1.1
     - 1,048,560 bytes
   * - 1.6, 2.1, 1.7 and 2.2
     - 0x504C5305
     - as 1.1
     - 1,048,560 bytes

Software tells the releases apart by ID. Releases 1.4 and 1.5 change no register, and 2.0 is
1.5 at 1.12 GHz, so they keep the ID of 1.3. Releases 1.6 and 2.1 are the same change on the
1.06 GHz and the 1.12 GHz grade, and a driver tells those two apart by the clock that it was
given, not by ID. Releases 1.7 and 2.2 keep that ID: they change only the register file's
reset at power-up (*BICHIR-PLS integration notes*, section "Resets"). Release 1.2 also changes the reset entry of the L2
link and STATUS at the end of a job after a register reset, and release 1.3 the reset entry
of the shader port and the register link and STATUS.error after a register reset (sections
"Clocks and resets" and "Reset of one domain alone"). A 1.0 driver that writes bits 19:16 of TILE_PITCH
with anything but 0 gets a different row step on 1.1. From releases 1.6 and 2.1, a write to ID
or STATUS is answered with SLVERR, whatever its strobes, and still changes nothing.

A DESC write with bit 31 set and a bad format code, a bad channel code, an offset that is
not a multiple of the size or a variable that runs past byte 15 is refused with SLVERR. A
DESC write with bit 31 clear is always taken. Writes to BUF_SEL, TILE_BASE_LO, TILE_BASE_HI
and TILE_PITCH while STATUS.busy is 1 are refused with SLVERR, as is a TILE_CTRL write with
start set while busy, or with start set and an invalid surface format or (without whole
pixel) an invalid descriptor for its variable. A TILE_CTRL write with start clear only
stores the fields, and a refused start stores none of them.

Tile jobs
~~~~~~~~~

A job starts when TILE_CTRL is written with start set: STATUS.busy rises and done, error and
aborted fall, all in the cycle of the B response. The job binds at that write the direction,
buffer, the variable's descriptor (unless whole pixel), the surface format, the base address
and the pitch. It moves no data until the named buffer has no shader request in flight
(STATUS bit 16 or 17 clear). A store reads the 1,024 pixels of the buffer; a load writes
them. The surface holds pixel ``(x, y)`` at ``base + y * pitch + x * bpp``, where ``bpp`` is
the surface format's size (16 with whole pixel). Addresses are taken modulo 2^40, so a row
or a pixel past the top of the address space goes on at address 0. Because 2^40 is a
multiple of 4 KB, no burst crosses that point.

Without whole pixel, a store writes for each pixel the pack into the surface format of what
a shader read of the variable would return, and a load writes the variable with what a
shader write would, given the unpack of the surface pixel. Each channel passes between the
variable's and the surface's formats as its 32 bits, with no conversion between integer and
float (a UINT8 variable holding 5, stored to a FLOAT32 surface, gives 0x00000005). Other
bytes of the pixel are kept. With whole pixel, the 16 bytes are copied unchanged. When every
write burst has its B response (store) or every pixel is written (load), busy falls and done
rises. An error response on the L2 port sets error; the job still runs to its end. Done and
error are cleared by the next start, and by a register reset once STATUS has shown the job's
done.

Shader requests to the buffer of a running job are served, and their order against the
job's accesses to the same pixel is free. A tile job's result is defined only when no
shader write reaches its buffer while it runs.

Partition ports (``pls_part``)
------------------------------

Every input is sampled by a register and every output comes from a register, so the four
placements share one set of constraints.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - meaning
   * - clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - ``rst_n`` is synchronous to ``clk`` and low for at least two cycles
   * - request link
     - ``rq_valid``, ``rq_write``, ``rq_en``, ``rq_buf``, ``rq_quad[7:0]``, ``rq_fmt[3:0]``,
       ``rq_chan[1:0]``, ``rq_offset[3:0]``, ``rq_data[127:0]``
     - one lane of a quad, sent only with a credit; ``rq_en`` 0 makes no access and returns
       a zero response
   * - request credit
     - ``rq_credit`` out
     - one pulse for each input-queue entry that is freed; the sender starts with
       ``RQ_CREDITS``
   * - response link
     - ``rs_valid``, ``rs_data[127:0]`` out
     - one response for each request, in order, already unpacked
   * - response credit
     - ``rs_credit`` in
     - one pulse for each response that the top takes from its buffer; the partition starts
       with ``RS_CREDITS``
   * - tile command
     - ``tc_valid``, ``tc_quad[7:0]``, ``tc_data[63:0]``
     - a pixel read takes one beat; a pixel write takes two beats (bits 63:0, then 127:64),
       each with its quad. The second beat of a write may follow after idle cycles
   * - tile command credit
     - ``tc_credit`` out
     - one pulse for each pixel that leaves the tile queue; the sender starts with
       ``TC_CREDITS``
   * - tile response
     - ``tr_valid``, ``tr_data[63:0]`` out
     - a read returns two beats (bits 63:0, then 127:64), a write one acknowledge beat of zero
       once it is written
   * - tile response credit
     - ``tr_credit`` in
     - one pulse for each pixel that the top takes; the partition starts with ``TR_CREDITS``
   * - tile job
     - ``tile_write``, ``tile_buf``, ``tile_mask[15:0]``
     - held for the whole job: direction (1 writes the buffer), buffer, byte mask of a write

The credit counts are in the package ``pls_pkg``.
