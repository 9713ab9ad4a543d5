First synthesis of both levels
==============================

Both levels were synthesized from the RTL as it stood in the working tree on top of commit
8bad876, before the partition and top RTL were committed, with ``pls_part`` at its default
``CONV_CH`` of 4. The inputs are identified by the synthesis stamps
``0d79d3c1...`` (partition) and ``0efc7fd4...`` (top), the hash of every source, the
constraints and the script. Counts come from ``scripts/cell_counts.py`` on the netlists.
The top's netlist holds ``pls_part`` as a black box, so its count is the top's own logic.

.. list-table:: Cell counts
   :header-rows: 1

   * - figure
     - ``pls_part``
     - ``pls_top`` (own logic)
   * - cells, macros included
     - 9,817
     - 27,347
   * - logic cells
     - 5,705
     - 12,912
   * - flops
     - 2,327
     - 8,180
   * - clock gates
     - 28
     - 89
   * - buffers
     - 2
     - 104
   * - inverters
     - 1,750
     - 6,052
   * - macros and blocks
     - 4 ``fakeram_256x64``
     - 4 ``fakeregfile_128x64``, 4 ``pls_part``
   * - SLVT share of the kit cells
     - 9.2%
     - 5.3%
   * - LVT share
     - 14.8%
     - 6.7%
   * - standard-cell area
     - 1,447 um2
     - 4,244 um2
   * - estimate, limit in the specification
     - 22,000, ceiling 44,000
     - 18,000, ceiling 36,000

The partition is less than half of its estimate, so ``CONV_CH`` 4 fits with room to spare.
The top is half again over its estimate, mostly in flops (the shader-port registers and skid
buffers, the response buffers and the tile queues), but stays under its ceiling.

Timing at synthesis
-------------------

The figures below are synthesis's own, with ideal clocks and wires estimated by fan-out,
before any repair.

.. list-table::
   :header-rows: 1

   * - level
     - estimate of the layout
     - worst slack, ideal clocks
     - total negative slack
   * - ``pls_part``
     - met with 4 ps to spare
     - -76 ps
     - -2.1 ns
   * - ``pls_top``
     - missed
     - -811 ps
     - -23.0 ns

In the partition the worst paths start at ``rst_n``, which fans out to 73 loads straight
from the port and so uses the 520 ps link budget on a long net, and in the output queue
(``u_outq.read_ptr`` and ``u_outq.g_entry`` into the unpack stages). Registering ``rst_n``
once at the partition's input removes the first kind.

In the top every one of the 20 worst paths ends in the tile engine. Eighteen start at
``u_regs.tile_ctrl`` in ``clk_lite`` and end at ``u_tile.tile_mask`` and
``u_tile.target_size_log2`` in ``clk``, about 1.7 ns of logic in one ``clk`` period:

::

   Endpoint u_tile.tile_mask[13]$_DFFE_PP_/D, slack -811.0645
   Startpoint u_regs.tile_ctrl[3]$_DFFE_PP_/CLK, rising edge of clk_lite
               1715.1998   arrival at u_tile.tile_mask[13]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_R)
                904.1354   required

The job's mask and size are computed from the register file's fields as the job starts.
Registering the bound fields in ``clk`` first, and computing the mask a cycle later, splits
that path. The other two start at ``m_axi_wready`` and end at the store queue's count
(-219 ps).
