Top sign-off after the bench's reset fix
========================================

The whole sign-off run of ``top-route-1`` failed only ``gatesim``: every gate-level run
stopped at time 0 on an assertion inside a partition, simulated as RTL behind the top's
netlist from a random start. The bench now holds the design's assertions off until both
resets have acted, and takes no response before the core has been seen in reset, because a
random start state is no state of the design. Every bench run then passed from several
random starts and from all ones. The layout of ``top-route-1`` was not rebuilt, since
neither the RTL nor the layout scripts changed.

A first whole run on that layout passed ``gatesim`` (20 of 20 runs) but failed it on the
pending row that it had read at its start:

::

   FAIL  gatesim      20 of 21 items passed, 325 s
           fail pending/*: nothing fails under the pending row pls_top:gatesim: remove the row

The run was stopped, the row removed, and the whole run made again with ``--record``
(``signoff run signoff/pls_top.toml --record --out build/signoff_top3``), which ended:

::

   PASS  gatesim
   PASS  drc          3 of 3 items passed, 960 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pls_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: ``top-route-2``, whole sign-off run
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ``func`` at SS, TT, FF
     - +49.3, +148.3, +195.7 ps
   * - hold WNS, every mode, at SS, TT, FF
     - +36.3, +23.8, +14.0 ps
   * - clock latency, skew, port skew, clock slew at TT
     - 346 ps, 270 ps, 13.7 ps, 59.0 ps
   * - power, of which macros and partitions; static drop
     - 160.4 mW, 141.9 mW; 1.16% (8.1 mV)
   * - placed cells, utilization, DRC markers judged
     - 46,790, 46.7%, 0
   * - bench figures (read, write, RMW, latency, tile)
     - 1.000, 1.000, 2.000, 9, 1.000

The recorded figures equal those of ``top-route-1``, so ``runs/signoff.csv`` did not change.
As in ``top-route-1``, the DRC deck ran on sampled windows and left 199,504 markers in
rules that stock blocks break too unjudged, the staging macros are black boxes in DRC and
LVS with typical-only timing views, and the top is timed by the partition's views; flat
timing (``make flat-timing``) is the project's own check of the whole.
