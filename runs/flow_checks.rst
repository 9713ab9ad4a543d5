Checks of the flow on bad inputs
================================

Each check that the flow runs in CI was run once on an input made wrong on purpose, and
failed as it must. The wrong inputs were scratch copies under ``build/``.

.. list-table::
   :header-rows: 1

   * - check
     - wrong input
     - result
   * - ``make check-design-files``
     - a copy of ``designs/pls_part.json`` without ``rtl/pls_part_busy.sv`` and with
       ``rtl/pls_regs.sv``
     - exit 1, both files named
   * - ``make check-placed-part``
     - a copy of ``constraints/pls_part_func.sdc`` with a delay on a port that does not
       exist and a false path from cells that do not exist
     - exit 1, three unmatched constraints listed
   * - ``make eq-part``
     - a copy of the placed partition's netlist with one ``AND2x2`` made an ``OR2x2``
     - exit 1, not equivalent, the SRAM enable named as the suspect
   * - ``scripts/stamp.sh``
     - a missing input file
     - exit 1

On the first placed partition, the same check also found ``test_mode`` without an input
delay, because the partition does not read it. The partition's constraints now give it the
link budget, and the check passes in all three modes.

Trials of sign-off's structure and crossing checks on the placed levels (with the layout
checks left out) found the constant AXI address and length bits, the unread response bits
and the unstitched scan pins, which the configurations now list. The crossing check of the
top also failed on ``rst_n``:

::

   fail reset/rst_n: rst_n to core_rst_n: stage 1 of 2 (core_rst_n) must feed one flip-flop
   of its own clock and nothing else, and feeds u_clock_div.divided, u_inflight.count[0] ...

Synthesis builds the bypass of ``pls_reset_sync`` (``test_mode ? rst_pin_n : stage2``) as
a mux that cannot glitch, with a third term ``rst_pin_n | stage2``. Holding ``test_mode`` at
0 leaves that term, so the raw pin still reaches the flops behind the synchronizer in the
netlist. With the bypass built from an instantiated inverter and ``AO22x1_ASAP7_75t_R`` in
a scratch copy of the wrapper, the same check passed in every mode (2 reset crossings in
``func``). The wrapper itself is unchanged, so the crossing check still fails on the real
RTL.
