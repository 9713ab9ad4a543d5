Synthesis cell counts and the converter count
=============================================

Both levels were synthesized from commit ``8894e17`` with ``make synth-part`` and
``make synth-top``, and counted with ``scripts/cell_counts.py``. The top's netlist holds
``pls_part`` as a black box, so its count is the top's own logic. The partition was also
synthesized at ``CONV_CH`` 2, from a copy of its top file with only that default changed,
to see what the converter count moves.

.. list-table:: Cell counts at synthesis
   :header-rows: 1

   * - figure
     - ``pls_part``, ``CONV_CH`` 4
     - ``pls_part``, ``CONV_CH`` 2
     - ``pls_top`` (own logic)
   * - cells, macros included
     - 10,058
     - 8,355
     - 27,810
   * - logic cells
     - 5,630
     - 4,349
     - 12,731
   * - flops
     - 2,322
     - 2,239
     - 8,810
   * - clock gates
     - 28
     - not counted
     - 99
   * - inverters
     - 2,071
     - not counted
     - 6,056
   * - SLVT share
     - 4.9%
     - not counted
     - 2.9%
   * - estimate in the specification
     - 22,000
     - 22,000
     - 18,000
   * - ceiling in the limits
     - 44,000
     - 44,000
     - 36,000

``CONV_CH`` stays at 4, the planned value and the top of its range, because it comes
nearest the estimate. Each converter is about 700 cells, so the partition moves by about
850 cells for each channel pair, and no value in the range reaches 22,000.

The partition is 54% under its estimate. Its logic is the input queue, the pack and unpack
stages, the issue logic and the output queue around four SRAMs, and the converters share
one shifter and one rounding incrementer across all formats. Nothing was cut to reach this
size, and nothing will be added to reach the estimate. The top is 55% over its estimate,
mostly in flops: the 512-bit port registers and skid buffers of both directions, the
per-partition response buffers and the tile engine's reorder buffers. It stays under its
ceiling. Together the four partitions and the top come to 68,042 cells at synthesis,
against about 106,000 in the plan.

Placement then added repeaters and repair: 10,157 placed cells in the partition and 35,391
at the top (run ``place-1`` in the run table).
