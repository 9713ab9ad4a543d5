Whole sign-off run from a clean checkout, and release 1.0
=========================================================

``make signoff`` was run once from a fresh clone of commit ``83b3dbf``, with ``build/`` a new
link to an empty folder outside the checkout, as *Working on BICHIR-PLS* describes:

::

   git clone <working checkout> <run folder>/checkout
   cd <run folder>/checkout
   ln -sfn <empty build folder> build
   make signoff RUN=top-route-3

It rebuilt both levels from synthesis to GDS (runs ``part-route-3`` and ``top-route-3``), ran
the project's own checks and their fault cases, the whole sign-off of each level with
``--record``, and the hand-off. It ended with exit status 0 after 21 min 37 s of wall time
(212 min of processor time) on 8 threads.

.. list-table:: Steps, wall time from the start
   :header-rows: 1

   * - step
     - ended after
   * - synthesis and layout of ``pls_part`` to GDS, its views
     - 0.6 min
   * - synthesis and layout of ``pls_top`` to GDS
     - 4.5 min
   * - four-state run, scan shift simulations, flat timing, hold-buffer classes, pin order,
       and the fault case of each
     - 5.6 min
   * - sign-off of ``pls_part``
     - 8.9 min
   * - sign-off of ``pls_top`` (DRC 12.3 min of it)
     - 21.4 min
   * - hand-off views
     - 21.6 min

Verdicts
--------

::

   SIGNOFF PASS pls_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pls_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

The clone lies outside the project's working folder, so the lock check had no locked copy to
compare with there, and ``record`` wrote ``runs/signoff.csv`` without comparing it. The
release runs below, made from the working checkout on the same build folder, compared both
(``lock`` and ``record`` passed). No configuration freezes an item, the kit has no antenna
rules, and no fault of the project's own is listed.

The project's own checks printed:

::

   BENCH PASS
   SCAN PASS: 2 chains of 1161 and 1161 flops, 512 bits compared
   scan-sim-part: the chain with a cut fails, as it must: chain 0, shift 1163: scan_out 1, expected 0
   SCAN PASS: 12 chains, 11475 bits compared
   scan-sim-top: the chain with a cut fails, as it must: chain 9, shift 2210: scan_out 0, expected 1
   func_SS      setup WNS    38.45 TNS       0.00  hold WNS    30.23 TNS       0.00
   func_FF      setup WNS   196.33 TNS       0.00  hold WNS    11.82 TNS       0.00
   PASS balance u_part0 +9.1 ps from the top's mean, limit 30 ps
   2531 hold buffers in 1116 chains
   check-pin-order: doc/shader_pin_order.txt equals the floorplan's order
   flat-timing-fault: the cut parasitics fail, as they must
   flat-timing-balance-fault: a limit of 0 ps fails, as it must
   hold-buffers-fault: the cut table fails, as it must: hold summary: the corners' tables hold different chains
   check-pin-order-fault: the layer fault fails, as it must: -    0  sh_req_data[0]     west  M4    input        6.492

Figures
-------

.. list-table:: Sign-off figures of the whole run
   :header-rows: 1

   * - figure
     - ``pls_part`` (``part-route-3``)
     - ``pls_top`` (``top-route-3``)
   * - setup WNS, ``func`` at SS
     - +49.3 ps
     - +62.4 ps
   * - hold WNS, every mode, at FF
     - +12.8 ps
     - +12.3 ps
   * - clock latency, skew, port skew at SS
     - 176 ps, 13.6 ps, 9.1 ps
     - 380 ps, 221 ps, 12.5 ps
   * - clock slew at the registers, TT
     - 31.9 ps
     - 27.0 ps
   * - power at the workload (estimate)
     - 27.6 mW
     - 159.2 mW, of which macros and partitions 141.8 mW
   * - static drop (estimate)
     - 0.59% (4.1 mV)
     - 1.16% (8.1 mV) on VSS, 0.97% on VDD
   * - synthesized and placed cells
     - 10,054, 11,808
     - 27,910, 37,888
   * - utilization
     - 56.3%
     - 46.0%
   * - coverage, lines and branches
     - 99.7%, 98.9%
     - 99.9%, 99.5%
   * - bench figures (read, write, RMW, read latency, tile)
     -
     - 1.000, 1.000, 2.000, 9 cycles, 1.000

The DRC deck ran on sampled windows (203 of the top's 1,014), and the markers of the 13 rules
that stock blocks break too were not judged. The staging macros and the SRAMs are black
boxes in DRC and LVS, with typical-only timing views.

Hand-off
--------

``make handoff`` collected in ``build/handoff``, for ``pls_part``: GDS, abstract LEF,
Liberty at SS, TT and FF, netlist, SPEF and the constraints of the three modes; for
``pls_top``: GDS with the partitions merged in, abstract LEF, Liberty at SS, TT and FF
(their headers name run ``top-route-3``), netlist, SPEF, the constraints of the three modes
and the shader-port pin order.

Release
-------

``make release`` ran the release bars of both levels from the working checkout at commit
``b2436b3``, with ``build/`` linked to the whole run's build folder. That commit differs from
``83b3dbf`` in documents, run records, ``runs/signoff.csv`` and the usage text of the
cell-count script alone, none of which the layouts read.

Both levels passed every release bar, in 15 min 15 s:

::

   SIGNOFF PASS pls_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pls_top: 31 passed; not applicable: frozen, antenna, faults

Here ``lock`` compared the locked limits and passed at both levels, and ``record`` held the
figures of both runs to ``runs/signoff.csv`` (14 and 30 items). Release 1.0 is these layouts,
built from ``83b3dbf``, released at ``b2436b3``.

Found in the run
----------------

The rule of the partition's views names its database by whether ``final.odb`` exists when
make reads the files, so in a clean build its stamp followed ``place_detail.odb``. The views
themselves were written from the routed partition, because ``final-part`` is built first, and
the second call of make wrote them again once the stamp followed ``final.odb``. The top built
on the first views has a ``final.def`` byte for byte equal to that of the same commit built
stage by stage on views of the routed partition. The rule now always takes the routed
partition.
