BICHIR-PLS integration notes
============================

These notes are for the team that places ``pls_top`` in the shader core and the GPU. The
ports are defined in *BICHIR-PLS interface*.

Placement in the core
---------------------

The block is an L: a 3:2 rectangle whose northeast quarter is left free for the shader
core's texture unit. The shader port takes the west edge, where the shader core abuts. The
L2 and register-interface ports take the south edge, west of the notch corner. Test pins
are on the south edge too. The pin order of the shader port interleaves the four lanes bit
by bit, so each steering and merge multiplexer sits next to its own pins. The order is
given in *BICHIR-PLS floorplan*, section "Shader-port pin order", and the core's pins must
follow it.

Clocks
------

``clk`` is the only clock input. The AXI4-Lite master must be clocked by the output
``axil_clk`` (``clk`` divided by 2), whose port budget of 850 ps counts against that pin.
``axil_clk`` stops in its low phase while ``rst_n`` is asserted.

Resets
------

Each reset is the ARESETn of its link, so the far end must be reset with it: the L2 side
with ``rst_n`` and the AXI4-Lite master with ``axil_rst_n``. Transfers outstanding at a
reset are dropped at both ends. Both resets may be asserted and released at any time, for
at least four cycles of their own clock. While the core is in reset the register interface
accepts nothing.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
   * - ``sh_*``
     - ``clk``
     - 330 ps
   * - ``m_axi_*``
     - ``clk``
     - 470 ps
   * - ``s_axil_*``
     - ``axil_clk``
     - 850 ps
   * - every port in shift mode
     - ``clk`` at 10 ns
     - 3 ns

Delays count from the mean clock arrival at the port registers, with a ``BUFx2_ASAP7_75t_R``
driving each input and 10 fF on each output.

Scan
----

Scan test uses ``test_mode`` 1 throughout, with ``scan_en`` 1 to shift and 0 to capture, at
up to 100 MHz. In test mode the register-interface clock runs on ``clk``, and each domain's
reset is set through the scanned stages of its synchronizer. There are twelve chains: ``scan_in[2p]``,
``scan_in[2p+1]`` run through partition ``u_part<p>``, and ``scan_in[8]`` to
``scan_in[11]`` through the top's own registers.

Power
-----

The top owns the M8 and M9 grid, which the core's grid feeds. The static IR-drop limit of
the block is 3% of the supply, shared as 1% inside each partition and 2% in the top's grid.
