BICHIR-PLS top
==============

``pls_top`` holds the shader port, the steering of each quad to the four partitions, the merge
of their responses, the per-buffer in-flight counts, the register file, the clock divider and
the reset synchronizers. It instantiates the partitions ``u_part0`` to ``u_part3`` and the tile
engine ``u_tile``. The ports and registers are defined in *BICHIR-PLS interface*. Everything
but the register file runs on ``clk``. The register file runs on ``clk_lite``.

.. list-table:: Units
   :header-rows: 1

   * - module
     - contents
   * - ``pls_shader_in``
     - port register, request skid entry, descriptor lookup, ``sh_req_ready``
   * - ``pls_steer``
     - lane rotation, lane enables, request credits, steering register (the request links)
   * - ``pls_tagq``
     - tag queue
   * - ``pls_merge``, ``pls_resp_buffer``
     - one response buffer for each partition, merge decision, rotation back, ``rs_credit``
   * - ``pls_shader_out``
     - response output register and response skid entry
   * - ``pls_inflight``
     - requests in flight for each shading buffer
   * - ``pls_regs``
     - AXI4-Lite slave, descriptors, BUF_SEL, tile-job registers, STATUS
   * - ``pls_lite_cross``
     - ``clk`` side of every signal between the register file and the core

Request path
------------

A request is accepted on an edge where ``sh_req_valid`` and ``sh_req_ready`` are both 1. It is
loaded into the port register straight from the pins, together with the descriptor of
``sh_req_var`` and the value of BUF_SEL in that cycle. The descriptor lookup, a 16-way
multiplexer on ``sh_req_var``, is the only logic in front of the port register. From then on
the request carries its own copy of both, so a later register write never reaches it.

The port register and one skid entry form a two-entry buffer. The skid entry is always the
older of the two. The head, which steering sends next, is the skid entry when it is full and
the port register otherwise. When the head is not sent, the port register moves into the empty
skid entry, so the port register is free for the next request. ``sh_req_ready`` is a register
and is 1 for the next cycle unless both entries will be full. One request per cycle is taken
for as long as steering sends one per cycle.

Steering
--------

Steering sends the head to all four partitions at once, lane ``l`` to partition
``(l + s) mod 4`` with

.. code-block:: text

   s = (2*q[0] + q[1] + 2*q[2] + q[3] + q[4] + 2*q[5] + q[6] + 2*q[7]) mod 4

(``pls_pkg::quad_rotation``), so partition ``p`` receives lane ``(p - s) mod 4``. Its lane
enable ``rq_en`` is the lane's coverage bit and the descriptor's valid bit. A request to an
invalid descriptor is still sent, with every lane disabled, so each partition returns a
response slot and the merge stays aligned.

A quad is sent when every partition has a request credit and the tag queue has room. Each
partition's count starts at ``RQ_CREDITS``, falls by one for each send and rises by one for
each ``rq_credit`` pulse. A pulse is registered at the top before it is counted, and it can be
used for a send in the cycle after it arrives.

The steering register drives the request links with no logic after it, since the link to
``u_part3`` spends about 370 ps of the period on buffered wire. ``rq_valid`` and the fields
common to the four lanes are one register each. ``rq_data`` is one 128-bit register for each
partition.

Tag queue
---------

Each sent request leaves one entry in the tag queue. The merge reads the oldest entry.

.. list-table:: Tag-queue entry
   :header-rows: 1

   * - field
     - bits
     - use
   * - write
     - 1
     - the response data is zero
   * - quad, coverage, variable, tag
     - 8, 4, 4, 8
     - returned on ``sh_rsp_*``
   * - error
     - 1
     - the descriptor was invalid at acceptance, so ``sh_rsp_err`` is set and the data is zero
   * - buffer
     - 1
     - ends the in-flight count of that buffer at the response handshake
   * - rotation
     - 2
     - ``s`` of the quad, for the rotation back

The queue has 11 entries. An entry is written when the steering register is loaded and freed
when the merge loads the response into the output register. For a response at edge ``L``
after acceptance at edge 0, the entry lives from edge 1 to edge ``L``, so at one request per
cycle ``L - 1`` entries are held when the first one is freed. Room is taken from the count
alone and ignores a pop in the same cycle, which keeps the merge decision out of the send
decision and costs one entry more. At the latency limit of 11 this gives 11 entries, so the
queue never holds back a full-rate stream of reads.

Response path
-------------

Each partition has a response buffer of ``RS_CREDITS`` entries of 128 bits. The merge takes one
response from every partition at once, when each has one at the head of its buffer or on its
link in that cycle, the tag queue is not empty, and the response skid entry is empty. An empty
buffer is bypassed, so a response on the link at edge 8 is in the output register at edge 9.

Every arriving response is written into its buffer, including one that bypasses the buffer in
the same cycle, and the write pointer always advances. The read pointer is shared by the four
buffers and advances at each merge, so an empty buffer is one whose write pointer equals the
shared read pointer. ``rs_credit`` is a register that pulses in the cycle after each merge.
The partition never sends more than ``RS_CREDITS`` responses that the top has not merged, so
the entry at the write pointer is always free.

The merge rotates the lanes back (output lane ``l`` from partition ``(l + s) mod 4``) and
clears every lane that is not covered, every lane of a write, and every lane of a request with
an invalid descriptor. Every select of the merge multiplexers comes from a register (the
tag-queue head, the buffer pointers), so the response links, which arrive late after the long
wire, pass only the bypass and rotation multiplexers on their way to the output register. The
links have about 105 ps for this beyond the wire and the setup time (*BICHIR-PLS partition
budgets*, section "Link budget").

The output register drives every ``sh_rsp_*`` port. A response skid entry takes the merged
response when the output register is full and ``sh_rsp_ready`` is 0, and the merge waits while
the skid entry is full, so the merge sees a registered ready. The clock enables of the output
register and the skid entry depend on the tag queue and ``sh_rsp_ready`` only, not on the
merge, because the merge decision depends on the late links. A register loaded in a cycle
without a merge holds no valid response. One response is returned per cycle while
``sh_rsp_ready`` is 1.

Buffer ownership
----------------

``pls_inflight`` counts for each buffer the requests accepted and not yet answered. A count
rises on the acceptance edge, with the buffer bound at acceptance, and falls on the edge of
the response handshake, with the buffer carried through the tag queue. At most 15 requests
are held (the port register, the skid entry, 11 tag-queue entries, the output register and
the response skid entry). ``buf_idle[b]`` to the tile engine is 1 when the count of buffer
``b`` is 0, and STATUS bits 16 and 17 show the complement.

Register file
-------------

``pls_regs`` runs on ``clk_lite``, and every one of its outputs on the ``s_axil_*`` ports
comes straight from a register. A write is taken when both the address and the data are
offered. ``s_axil_awready`` and ``s_axil_wready`` rise together for one cycle after
``s_axil_awvalid`` and ``s_axil_wvalid`` are both seen, and the address, data and strobes are
copied on that edge. The handshake follows on the next edge, because the master holds its
valids and data until then. The write is checked and applied from the copy on the handshake
edge, and ``s_axil_bvalid`` rises on the same edge. A read works the same way:
``s_axil_arready`` rises for one cycle after ``s_axil_arvalid`` is seen, and the read data is
registered on the handshake edge. A new access of either kind is taken once the previous
response has been taken. The copies keep the port inputs away from the decode, which has
the whole ``clk_lite`` cycle.

A descriptor or BUF_SEL register and the B response of its write change on the same edge.
The shader port looks up both registers directly, so a request accepted on a later ``clk``
edge is bound to the new value. A request accepted on that edge itself is bound to the old
one, and the master cannot see ``s_axil_bvalid`` before the next edge of ``axil_clk``.

STATUS.busy is the register file's own busy flag or the tile engine's ``job_busy``, so it
stays 1 for a job that runs on through a register-interface reset. The flag is set with the B
response of an accepted start, together with the clearing of done, error and aborted, and is
cleared by the end of the job or by a core reset.

Crossings between clk and clk_lite
----------------------------------

``clk_lite`` rises on every second rising edge of ``clk``. Every path between the two is timed
over one ``clk`` period, and none needs a synchronizer. ``pls_lite_cross`` holds a copy of the
divider flop of ``pls_clock_div`` with the same reset. It marks the ``clk`` edges in the
middle of a ``clk_lite`` cycle, where ``clk_lite`` does not rise. In ``test_mode`` every edge
counts as both kinds, since ``clk_lite`` is ``clk`` then.

Every ``clk`` signal that the register file reads changes on middle edges only, so it is
stable across every ``clk_lite`` edge, and an RTL simulation, in which the divided clock
rises a delta after ``clk``, samples the same value as the netlist.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - handling
   * - descriptors, BUF_SEL
     - to ``clk``
     - read directly by the descriptor lookup
   * - tile-job fields, variable descriptor
     - to ``clk``
     - read directly, held by the tile engine at ``job_start``
   * - start request
     - to ``clk``
     - a ``clk_lite`` pulse, two ``clk`` cycles long, taken on the middle edge only, which
       gives one ``job_start`` pulse of one cycle
   * - ``job_done``, ``job_error``
     - to ``clk_lite``
     - a pulse in the cycle before a ``clk_lite`` edge waits in a flop, and each middle edge
       sets the held copy from the pulses since the previous one
   * - ``job_busy``, ``buf_idle``
     - to ``clk_lite``
     - sampled on middle edges
   * - core ready
     - to ``clk_lite``
     - the synchronized core reset, sampled on middle edges, and on every edge while the core
       is in reset

The held copy of ``job_busy`` has no reset and keeps its value through a core reset, so the
register file can tell that a job was cut short.

Resets
------

``rst_n`` passes ``pls_reset_sync`` on ``clk`` and then three registers. The last of them
resets the top's own logic, the clock divider and the tile engine, and a copy of it placed
next to each partition drives that partition's ``rst_n``. ``axil_rst_n`` passes its own
``pls_reset_sync`` on ``clk_lite`` and resets the register file alone. The synchronizers have
no test bypass, because their stages are on the scan chains and the tester sets each
domain's reset through them.

The two registers in front of the last one give the register file warning of a core reset.
The core-ready flag, a copy of the synchronized reset taken on a middle edge, falls at most two
``clk`` cycles after the synchronizer. The next ``clk_lite`` edge sees it, and the core and the
divider take the reset only after that edge, so ``clk_lite`` stops right after it. On that
edge the register file closes its readies, clears the busy flag, sets STATUS.aborted if a job
was running, and refuses a start taken on the same edge with SLVERR. The readies therefore
stay low for the whole core reset, although ``clk_lite`` stands still. They reopen on the
first ``clk_lite`` edge after the reset, which is also the first edge of the core out of
reset. ``clk_lite`` is held low from the first core edge in reset to the last.

A core reset drops the requests and responses held at the top, clears the in-flight counts,
restores the request credits and holds ``sh_req_ready`` low. The register file keeps every
value. A start request of a job cut short is never seen again, since it is taken on middle
edges only and ends on the edge that closes the readies.

A register-interface reset returns the registers to their reset values. Requests already
accepted keep the descriptor and buffer they were bound to, and a running tile job keeps its own
copies of its parameters.

Because ``axil_clk`` runs only while the core is out of reset, the four ``axil_clk`` cycles of a
register-interface reset must follow the release of ``rst_n``. Until the register-interface
reset has reached its flops, the ``s_axil_*`` outputs and the descriptors are unknown, so after
power-up no shader request may be sent before that.

Clock gating
------------

Every wide data group is clocked through ``pls_clock_gate``, whose test enable is ``scan_en``.
These registers have no reset and hold no valid data unless their valid flag, which is on
``clk``, says so.

.. list-table::
   :header-rows: 1

   * - group
     - bits
     - enable
   * - port register
     - 549
     - acceptance
   * - request skid entry
     - 549
     - port register moves to the skid entry
   * - ``rq_data`` of the four links
     - 512
     - send
   * - each tag-queue entry (11)
     - 29
     - send to that entry
   * - each response-buffer entry (16)
     - 128
     - ``rs_valid`` to that entry
   * - output register
     - 538
     - output free and a tag-queue entry or skid entry present
   * - response skid entry
     - 538
     - output stalled, skid entry empty and a tag-queue entry present

Latency
-------

Edges are counted from the acceptance edge of a read that meets the conditions of
*BICHIR-PLS interface*, section "Latency and throughput": ``sh_rsp_ready`` held at 1, no
request ahead of it in flight that takes more than one partition cycle, and no tile traffic
on a partition bank that it or a request ahead of it in flight uses. The bound, and why a
read behind other requests can wait longer, are given there.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 0
     - port register, descriptor and buffer bound
   * - 1
     - steering register, which drives the request link, and the tag-queue entry
   * - 2
     - partition input register
   * - 3, 4
     - partition pack stages
   * - 5
     - SRAM input latch
   * - 6
     - SRAM read data
   * - 7, 8
     - partition unpack stages, the second of which drives ``rs_valid`` and ``rs_data``
   * - 9
     - output register, loaded through the bypassed response buffers and the merge

Registers
---------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
   * - ``pls_shader_in``
     - 1,108
   * - ``pls_steer``
     - 553
   * - ``pls_tagq``
     - 331
   * - ``pls_merge`` with its four response buffers
     - 2,064
   * - ``pls_shader_out``
     - 1,078
   * - ``pls_regs``
     - 335
   * - ``pls_lite_cross``, ``pls_inflight``, resets and divider
     - 30
   * - total
     - 5,499
