BICHIR-PLS shader port
======================

The shader port takes the west edge of ``pls_top``, where the shader core abuts. The edge is
254.880 um long and holds 1,080 pins: the request and response data of the four lanes, their
controls, and ``clk`` and ``rst_n`` mid-edge. The ports and their protocol are defined in
*BICHIR-PLS interface*, sections "Shader request port" and "Shader response port". This page
gives where each pin lies and what the core must do on its side of the edge.

The figures come from the floorplan and the routed top of run ``top-route-3``, unless a row
names another source.

Pin order file
--------------

``doc/shader_pin_order.txt`` lists every pin of the west edge, one a line from south to
north. It is written by ``scripts/shader_pin_order.py`` from the top's floorplan DEF, and
its first line says so.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``order``
     - 0 for the southmost pin, rising northward
   * - ``pin``
     - port name, with the bit index
   * - ``side``
     - edge of the outline, ``west`` for every pin of the file
   * - ``layer``
     - ``M4`` or ``M6``
   * - ``direction``
     - ``input`` or ``output`` of ``pls_top``
   * - ``y``
     - centre of the pin shape, in um from the south edge

``make check-pin-order`` writes the file again from the current floorplan and fails if it
differs from the committed copy, and sign-off compares the committed copy with the one that
``make final-top`` leaves in the top's reports. ``make pin-order`` renews the committed copy
after a floorplan that moves the pins on purpose. ``make check-pin-order-fault`` shows that
the check fails on a pin moved to the other layer and on a pin statement it cannot read.

Order
-----

The data pins are interleaved by bit across the four lanes, so that each steering and merge
multiplexer of the top sits next to its own pins. Lane ``l`` carries bits ``128 l`` to
``128 l + 127`` of ``sh_req_data`` and ``sh_rsp_data``. For each bit ``b`` the edge holds,
from south to north, ``sh_req_data[b]``, ``sh_req_data[b+128]``, ``sh_req_data[b+256]``,
``sh_req_data[b+384]`` and then the same four bits of ``sh_rsp_data``. Bits 0 to 63 lie
south of the controls and bits 64 to 127 north of them. Controls follow in name order, and
bits of a bus rise with the position.

.. list-table:: West edge, south to north
   :header-rows: 1

   * - order
     - y (um)
     - pins
     - ports
   * - 0 to 511
     - 6.492 to 121.104
     - 512
     - bits 0 to 63 of both data buses, eight pins a bit
   * - 512 to 538
     - 121.308 to 127.644
     - 27
     - ``sh_req_cov[3:0]``, ``sh_req_quad[7:0]``, ``sh_req_ready``, ``sh_req_tag[7:0]``,
       ``sh_req_valid``, ``sh_req_var[3:0]``, ``sh_req_write``
   * - 539, 540
     - 127.760, 127.788
     - 2
     - ``clk``, ``rst_n``
   * - 541 to 567
     - 127.888 to 133.648
     - 27
     - ``sh_rsp_cov[3:0]``, ``sh_rsp_err``, ``sh_rsp_quad[7:0]``, ``sh_rsp_ready``,
       ``sh_rsp_tag[7:0]``, ``sh_rsp_valid``, ``sh_rsp_var[3:0]``
   * - 568 to 1079
     - 133.836 to 248.400
     - 512
     - bits 64 to 127 of both data buses, eight pins a bit

Of the 1,080 pins, 541 are inputs of ``pls_top`` and 539 outputs. ``sh_req_ready`` is an
output and ``sh_rsp_ready`` an input.

Layers and pitch
----------------

The pins take M4 and M6 in turn, beginning with M4 at order 0. The 568 pins south of bit 64
are an even count, so lanes 0 and 2 of each bit are on M4 and lanes 1 and 3 on M6 all along
the edge. Each pin is centred on a routing track of its layer and reaches 0.084 um (M4) or
0.070 um (M6) into the block from the edge.

.. list-table::
   :header-rows: 1

   * - figure
     - M4
     - M6
   * - pins
     - 540
     - 540
   * - pin shape, depth x width
     - 0.084 x 0.024 um
     - 0.070 x 0.032 um
   * - tracks (y)
     - 0.012 + 0.048 k um
     - 0.016 + 0.064 k um
   * - least distance between two pins of the layer
     - 0.096 um (2 tracks)
     - 0.128 um (2 tracks)

The floorplan aims the pins evenly over the edge less 6.48 um at each end, at
(254.880 - 2 x 6.48) / 1,079 = 0.2242 um, which is also the mean distance between
neighbours in the file. Each pin takes the first free track of its layer at or above its
aim, above the pin before it and at least two tracks above the last pin of its layer. The eight pins of one bit span
0.93 to 2.42 um.

The top's M6 straps run east and west in pairs of 0.288 um straps 0.096 um apart, one pair
every 5.4 um from y = 2.673 um, and the M6 pins keep 0.06 um clear of them. Where an M6 pin
would fall under a pair, it takes the next free track above it and the pins after it move
up too, which leaves 45 gaps of 0.6 to 1.1 um along the edge, one below each pair.

Keep-out at the edge
--------------------

No pin lies within 6.48 um of the southwest or northwest corner: 2.16 um of core margin and
4.32 um of pin end margin. Inside the block, the 2.16 um between the edge and the first
row hold no cells and no grid, only the pins and the wires leaving them. The abstract view
blocks M1 to M9 over the whole L, so the core routes nothing into the block. Within the
spacing rules of the edge, the core may have no M4 or M6 shape other than the wires that
meet the pins.

Each of the core's pins on this edge must stand at exactly the height and on the layer of
the top's pin of the same name, so that every wire crosses the abutment straight on its
track.

Timing on the core's side
-------------------------

Each shader port has a budget of 330 ps in ``func`` for the core's side, as input and output
delay, with a minimum of 0 ps. Every budget counts from the reference edge, the mean arrival
of ``clk`` at the top's registers, as *BICHIR-PLS integration notes*, section "Clocks",
describes. The top spends the 28 ps of setup uncertainty on its own side, so its share is
943 - 330 - 28 = 585 ps, and the core's 330 ps holds its path alone.

The abutting core must do the following:

1. Launch every input of the top (``sh_req_*`` but ``sh_req_ready``, and ``sh_rsp_ready``)
   from a register on ``clk`` and bring it to the pin within 330 ps of the reference edge at
   SS, its own clock-to-output, logic, wire and derate included.
2. Capture every output of the top (``sh_rsp_*`` but ``sh_rsp_ready``, and ``sh_req_ready``)
   in a register on ``clk``, with the wire, logic and setup time inside 330 ps.
3. Clock these registers at the reference edge. A launch clock earlier or a capture clock
   later than the edge counts against the 330 ps, and the opposite counts against hold.
4. Change no input of the top before the reference edge, and take the top's outputs as
   changing right at it. A capture register that needs hold time of its own, or is clocked
   after the edge, must get delay in front of it.
5. Drive each input of the top at least as hard as a ``BUFx2_ASAP7_75t_R``, with which the
   top was timed, and load each output of the top with at most 10 fF, pin and wire together.

In the core's own constraints this is an input delay of 585 ps on the top's outputs and an
output delay of 585 ps on its inputs, both with a minimum of 0 ps, counted from the
reference edge and with the project's 28 ps of setup and 8 ps of hold uncertainty. The
timing views of ``pls_top`` in the hand-off hold each pin's setup, hold and clock-to-output
from the top's ``clk`` pin at SS, TT and FF, so the core can also be timed against them
directly.

The top's own share leaves margin at the shader pins. The figures below were measured on the
routed top of ``top-route-3`` outside sign-off, in one session a corner. Each session read
the routed database, the router's extraction from its SPEF file, the kit's Liberty files
and the partition's view of its corner, and then the ``func`` constraints, so that the
reference pin was chosen at the mean arrival on the extracted wires. The slacks are the
worst of the paths from the ``sh_*`` inputs and of the paths to the ``sh_*`` outputs. The
mean arrival is that of ``clk`` at the top's registers, macros and clock gates aside.

.. list-table:: Top's side of the shader port, ``top-route-3`` layout
   :header-rows: 1

   * - corner
     - mean arrival of ``clk``
     - setup slack, inputs
     - setup slack, outputs
     - hold slack, inputs
     - hold slack, outputs
   * - SS
     - 374.8 ps
     - +122.2 ps
     - +146.5 ps
     - +65.8 ps
     - +74.0 ps
   * - TT
     - 279.7 ps
     - +258.5 ps
     - +299.3 ps
     - +39.9 ps
     - +56.8 ps
   * - FF
     - 226.2 ps
     - +336.2 ps
     - +380.0 ps
     - +23.0 ps
     - +36.1 ps

Timed flat with both levels, the partitions' registers count into the mean arrival too, and
hold at the shader ports of ``top-route-3`` has +34.3 ps left at the outputs
(``sh_rsp_data[178]``) and +18.7 ps at the inputs (``sh_req_data[305]``), both at FF. The
report of flat timing holds only the worst paths of each group, none of them at a shader
port, so these two come from a flat session of the same layout outside sign-off
(*BICHIR-PLS partition budgets*, section "Flat timing"). A core register on ``sh_rsp_*``
clocked after the edge, or with hold time of its own, must stay within the first figure, or
get delay in front of it.
