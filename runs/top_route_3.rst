Hold buffers, clock balance and margins
=======================================

The routed top of ``top-route-2`` carried 11,486 hold buffers among its placed cells, which
had not been traced. ``make hold-buffers`` now follows every chain of hold buffers from its
first buffer to the pins that it serves, finds the worst hold path through it in every mode
at SS and at FF, and takes the delay of the chain on that path off its slack. What is left,
with the 10 ps margin of repair, is what the path lacks without the chain. Each chain is
classed by the ends of that path and counted for the mode and corner where it lacks most.
Six causes were found and fixed, and the layouts of both levels were built again
(``part-route-3``, ``top-route-3``, commit ``83b3dbf``).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - ``top-route-2``
     - ``top-route-3``
   * - hold buffers at the top
     - 11,486 in 6,191 chains
     - 2,531 in 1,116 chains
   * - placed cells at the top (sign-off)
     - 46,790
     - 37,888
   * - setup WNS, ``func`` at SS (sign-off)
     - +49.3 ps
     - +62.4 ps
   * - hold WNS, every mode, at FF (sign-off)
     - +14.0 ps
     - +12.3 ps
   * - flat setup WNS, worst mode and corner
     - +29.5 ps
     - +38.45 ps (``func`` at SS)
   * - flat hold WNS, worst mode and corner
     - +1.4 ps
     - +11.82 ps (FF, every mode)
   * - clock slew at the registers, TT (sign-off)
     - 59.0 ps at the divider flop
     - 27.0 ps
   * - clock skew and port skew (sign-off)
     - 270 ps, 13.7 ps
     - 221 ps, 12.5 ps
   * - partitions' mean clock arrival from the top's, SS and FF
     - +17.0 to +28.7 ps, +14.7 to +19.4 ps
     - +1.8 to +9.1 ps, -0.5 to +8.3 ps

The partition's own hold buffers fell from 1,815 to 1,367 with the new scan order
(``part-route-3``).

Hold-buffer classes before
--------------------------

Each row is one pair of path ends. A register is ``gated`` behind a clock gate, ``root`` on
``clk`` with no gate, ``divided`` on ``clk_lite``, and ``SI`` is its scan input. "Lacking" is
what the path would lack of the 10 ps margin without its chain, so a negative value means
that the chain was not needed on the final wires. Classes under 30 buffers are left out of
this table (108 buffers in 12 classes).

.. list-table:: ``top-route-2``, 11,486 hold buffers
   :header-rows: 1

   * - from
     - to
     - buffers
     - chains
     - asked by (chains)
     - lacking, median
   * - register gated
     - register SI gated
     - 4,725
     - 4,016
     - func FF (1,498), none (2,504)
     - -1.3 ps
   * - port ``sh_``
     - register gated
     - 2,928
     - 541
     - func SS (518), func FF (19)
     - 50.5 ps
   * - register divided
     - register SI divided
     - 822
     - 266
     - func FF (266)
     - 35.5 ps
   * - register divided
     - register divided
     - 550
     - 291
     - func FF (233), none (57)
     - 14.3 ps
   * - register gated
     - macro
     - 454
     - 170
     - func FF (133), none (37)
     - 18.3 ps
   * - port ``m_axi_``
     - register gated
     - 396
     - 140
     - func SS (49), func FF (28), none (63)
     - 3.7 ps
   * - register divided
     - register gated
     - 354
     - 177
     - func FF (166), none (11)
     - 17.1 ps
   * - port ``s_axil_``
     - register divided
     - 187
     - 47
     - shift FF (43)
     - 32.8 ps
   * - register gated
     - register SI root
     - 183
     - 112
     - func FF (60), none (51)
     - 1.3 ps
   * - register root
     - register SI gated
     - 166
     - 107
     - func FF (28), none (78)
     - -4.6 ps
   * - register divided
     - port ``s_axil_``
     - 151
     - 43
     - func FF (42)
     - 47.6 ps
   * - register gated
     - register gated
     - 91
     - 74
     - none (68)
     - -10.5 ps
   * - port ``m_axi_``
     - register root
     - 69
     - 15
     - func FF (12)
     - 52.8 ps
   * - register gated
     - register SI divided
     - 69
     - 26
     - func FF (26)
     - 21.2 ps
   * - partition data
     - register gated
     - 62
     - 59
     - none (55)
     - -20.6 ps
   * - register root
     - register gated
     - 38
     - 17
     - none (17)
     - -16.9 ps
   * - register divided
     - register SI gated
     - 36
     - 7
     - func FF (6)
     - 17.1 ps
   * - register root
     - macro
     - 34
     - 15
     - func FF (14)
     - 14.2 ps
   * - register root
     - register SI root
     - 33
     - 20
     - none (17)
     - -4.6 ps
   * - register divided
     - register SI root
     - 30
     - 5
     - func FF (5)
     - 27.7 ps

Causes and fixes
----------------

Scan hops between clock sources. The chains were stitched by location alone, so most shift
hops ran between flops of two clock gates, whose branches part near the root. Between two
such flops the derates' pessimism is not taken back, and at FF the capture edge came up to
30 ps after the launch, as in this hop of the reorder buffer (no buffer on it, 14.3 ps):

::

   190.9 ^ u_tile.u_seq.g_link[1].data[28]$_DFF_P_/CLK (behind u_tile.u_seq.g_link[1].u_data_gate)
   221.9 ^ u_tile.u_reorder.g_partition[2].owed[0]$_SDFF_PP0_/CLK (ungated leaf, 11 levels)
   -20.2   clock reconvergence pessimism

The stitch now keeps the flops of each clock source together within each tile of 40 um, and
the top's chains cross sources 45 to 113 times each where nearly every hop crossed before.
The class fell from 4,725 buffers to 88.

The divider's select. Synthesis built ``test_mode ? clk : divided`` as an ``OA222`` whose
consensus term ``(clk | divided)`` keeps ``clk`` on a timed way to ``clk_lite`` in ``func``,
where ``test_mode`` blocks only the first term. Hold took the late capture edge through that
way, 51 ps after the divided edge at FF:

::

   126.2 ^ _28924_/Y (OA222x2)  launch, through the divider flop
   177.2 ^ _28924_/Y (OA222x2)  capture, through clkbuf_leaf_10_clk and input C1

The select is now an ``INVx2`` and an ``AO22x2`` of the kit behind the divider's wrapper,
kept through synthesis, so that case analysis blocks the unused clock in every mode. This is
an RTL change after the freeze, in ``pls_clock_div`` alone, with the reason above; the
benches, the mutants and coverage ran again on it in CI. The ``clk_lite`` classes fell from
about 2,100 buffers to 213.

The partition's views without wires. The views were written from an extraction that the
timer did not see: the router's extraction reaches its timer only through a SPEF file. Their
clock tree paths read 118 to 156 ps at SS where the extracted partition needs 151 to 222 ps,
and every arc at the partition's pins lacked its wire. Every extraction of the flow is now
read back from its SPEF file, so the top is repaired against the partition's real arcs.

The partitions' clock. With correct views, the tree builder aims a partition's ``clk`` pin
at the longest clock tree path of its view, while the partition's registers sit at the mean
latency, so they came 18 to 26 ps before the top's at SS in flat timing. The SS view now
brings that mean, and a clock buffer in front of each partition's pin takes up the gap:

::

   u_part0: registers 41.1 ps before the top's, BUFx4_ASAP7_75t_L in front of the clock pin leaves 14.7 ps
   u_part3: registers 35.0 ps before the top's, BUFx4_ASAP7_75t_L in front of the clock pin leaves 9.0 ps

These figures are the placement's estimates. Flat timing on the extracted wires reads the
gaps of the balance table below.

The divider's clock. The divider flop, moved up the tree to align ``clk_lite`` with
``clk``, took its clock from a trunk net with the tree's slowest edge, 59.0 ps at TT against
the 60 ps limit. It is now clocked through a buffer of its own. Its path to the select gate
was in RVT and SLVT cells, which sped up 30 ps more than the LVT tree from SS to FF, so that
``clk_lite`` could not be aligned at both corners. Those cells now take the tree's LVT, and
the buffer's net is chosen on the larger of the gaps at SS and FF:

::

   clk_lite after clk: -7.3 ps slow, -7.6 ps fast

Repair on estimates. Hold was repaired after the tree on the placement's estimates, on the
global routes and again on the extracted wires, each time to the full 10 ps, and the
router's repair also pads ends that meet the margin. The chains marked "none" above are what
that left on paths that needed nothing on the final wires. Hold is now repaired once on the
global routes, to 5 ps and only where that is missed, and the repair on the extracted wires
pads what still lacks the 10 ps. The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are freed
for hold repair alone, so that one cell can stand for up to four buffers.

*signoff help closing* warns that with several corners in one session a divided clock takes
the slow corner's latency up to its divider at the fast corner too. On the global routes of
``top-route-3`` the session of repair (SS and FF together) and a session of FF alone found
the same 747 ends under 10 ps of hold in ``func`` at FF, none of them apart by more than
0.5 ps, so hold is repaired in the session that also sees setup at SS.

Hold-buffer classes after
-------------------------

.. list-table:: ``top-route-3``, 2,531 hold buffers
   :header-rows: 1

   * - from
     - to
     - buffers
     - chains
     - asked by (chains)
     - lacking, median
   * - port ``sh_``
     - register gated
     - 1,562
     - 537
     - shift SS (521), func FF (16)
     - 55.6 ps
   * - register gated
     - macro
     - 329
     - 147
     - func FF (144)
     - 26.4 ps
   * - port ``m_axi_``
     - register gated
     - 152
     - 115
     - func FF (48), shift SS (12), none (55)
     - 0.2 ps
   * - register divided
     - register gated
     - 111
     - 45
     - func FF (4), none (41)
     - -15.7 ps
   * - port ``s_axil_``
     - register divided
     - 90
     - 45
     - shift FF (41)
     - 29.6 ps
   * - register gated
     - register SI gated
     - 88
     - 85
     - func FF (11), none (74)
     - -2.9 ps
   * - register root
     - register SI root
     - 54
     - 44
     - func FF (22), none (20)
     - 0.8 ps
   * - register root
     - macro
     - 45
     - 25
     - func FF (24)
     - 24.7 ps
   * - port ``m_axi_``
     - register root
     - 29
     - 17
     - shift SS (10), func FF (6)
     - 55.2 ps
   * - 15 more classes
     -
     - 71
     - 56
     -
     -

Three classes hold nearly all that stays, and their delay is real:

- The shader inputs, 1,562 buffers or about three delay cells an input. The budget gives each
  input at the core's clock with no hold time (input delay 0 in every mode, from the early
  arrival of the reference register), and the capture register is taken late, with no common
  path credited, so the derates alone ask about 40 ps at SS in ``shift``:

  ::

     349.2 ^ core_rst_early_n$_DFF_P_/CLK   input external delay 0.0, reference register, early
     403.0 ^ u_shader_in.port_data[195]$_DFF_P_/CLK   capture, late
       8.0   clock uncertainty
     -12.7   library hold time
     hold68277 HB3xp67, hold68278 HB2xp67, hold68391 HB1xp67: 119.8 ps, slack 74.2 ps

  The L2 and register-interface inputs (``m_axi_``, ``s_axil_``) follow for the same reason.
- The staging macros' inputs, 375 buffers. The macros' view asks 50 ps of hold at every pin,
  against a launch that is at most a few picoseconds before the macro's clock. The chains'
  first buffers lie within 17 um of their macro's origin (median, 57 um at most), on the
  macro's side of the wire.
- The divider flop's shift hop into ``u_tile.u_axi.pending``, one chain of four delay
  cells, which lacks 143 ps at SS because the divider flop takes its clock near the root of
  the tree, to align ``clk_lite``.

The 243 chains under "none" (308 buffers) are paths that needed their chain on the global
routes and no longer on the extracted wires. Taking them out would need a removal pass on
the routed top, which was not tried.

Clock balance
-------------

Flat timing (``make flat-timing``) now ends with a table of the clock arrival at the
registers of the top and of each placed partition, in ``func`` at each corner, and fails a
partition whose mean is more than 30 ps from the top's. A limit of 0 ps fails it, as
``make flat-timing-balance-fault`` shows.

.. list-table:: Clock arrival at the registers, ``top-route-3``, ps (mean, minimum, maximum)
   :header-rows: 1

   * - group
     - registers
     - SS
     - FF
     - from the top's mean, SS and FF
   * - top, ``clk``
     - 8,504
     - 374.8, 171.0, 391.9
     - 226.1, 111.0, 236.5
     -
   * - top, ``clk_lite``
     - 337
     - 371.1, 369.0, 372.4
     - 220.0, 217.8, 221.5
     - -3.7, -6.2
   * - top, port registers
     - 1,427
     - 373.7, 368.3, 385.1
     - 227.1, 220.0, 232.8
     - -1.1, +1.0
   * - ``u_part0``
     - 2,322
     - 383.9, 380.2, 393.4
     - 234.4, 230.4, 241.0
     - +9.1, +8.3
   * - ``u_part1``
     - 2,322
     - 379.2, 375.5, 388.6
     - 230.9, 226.9, 237.5
     - +4.4, +4.8
   * - ``u_part2``
     - 2,322
     - 376.6, 372.9, 386.0
     - 225.7, 221.7, 232.2
     - +1.8, -0.5
   * - ``u_part3``
     - 2,322
     - 377.5, 373.8, 387.0
     - 229.8, 225.8, 236.3
     - +2.7, +3.6

The top's minimum is the divider flop alone. Each partition's port registers lie 2.0 to
2.3 ps after its other registers.

Margins
-------

Flat timing passes every mode at both corners with +38.45 ps of setup (``func`` at SS,
inside a partition) and +11.82 ps of hold (FF, inside ``u_part0``). Sign-off reads +62.4 ps
of setup and +12.3 ps of hold at the top and +49.3 ps and +12.8 ps in the partition. The
top's tree now aims at 50 ps of slew at SS, as the partition's does, and sign-off reads
27.0 ps at TT against the limit of 60 ps. The clock skew that sign-off reports, 221 ps, is
set by the divider flop, which takes its clock near the root of the tree to align
``clk_lite`` (171.0 ps at SS in flat timing, against 391.9 ps at the latest register).

.. list-table:: Flat timing, ``top-route-3``, ps
   :header-rows: 1

   * - scene
     - setup WNS
     - hold WNS
   * - ``func`` SS
     - +38.45
     - +30.23
   * - ``shift`` and ``capture`` SS
     - +6,118.44
     - +30.23
   * - ``func`` FF
     - +196.33
     - +11.82
   * - ``shift`` and ``capture`` FF
     - +6,584.02
     - +11.82

Not checked
-----------

- The 243 chains (308 buffers) that the extracted wires show unneeded stay in the layout.
  No pass that takes hold buffers out of a routed design was written.
- The classes count each chain once, at the worst path through its first buffer. A chain
  whose buffers serve several ends is counted under that one path's ends.
- "Lacking" takes the chain's delay off the slack and leaves the driver's load as it is, so
  it is a first-order figure.
- The staging macros' and SRAMs' timing views are typical only, so the macro class and every
  path through a macro are estimates.
