Protocol models
===============

The partition's issue pipeline and the credit links between the top and the partitions were
model-checked before their RTL was written. The issue model follows the pipeline cycle by
cycle, from the request at issue to the output queue, with the busy table, the write-back
registers, the bank arbiter, the single-port SRAM and the tile port. The link model covers
the request and response messages between the top and two partitions, with their credits and
the core reset. How to run both models, their sizes and what they leave out are given in the
model directory's README.

Issue pipeline
--------------

The model holds two pixels and the two banks of one buffer (bits 63:0 and 127:64), each bank
word cut into two byte lanes of four values. The shader offers reads, plain writes, RMWs and
disabled lanes on 1-byte, word-sized and whole-pixel variables. The tile port runs a read
job or a write job under a whole-pixel, one-word, one-byte or two-byte mask, and may offer a
new pixel in every cycle. The top takes a response in any cycle or in none. The following
properties hold in every reachable state:

.. list-table::
   :header-rows: 1

   * - property
     - result
   * - A shader read returns, for every byte of its variable, the latest shader write accepted
       before it (bytes that a tile write job may have written are left out, because their
       order against the shader is free).
     - holds
   * - An RMW write-back leaves every byte outside its variable as the SRAM holds it at the
       write-back, so no write, from either source, is lost to a stale merge.
     - holds
   * - Responses leave the output queue in request order, and the queue never overflows.
     - holds
   * - Every bank sees at most one access in a cycle.
     - holds
   * - The tile port waits at most 8 cycles.
     - holds, with 7 as the worst case
   * - From every state, the request at issue can still issue. The tile request is covered
       by its wait bound.
     - holds

No error was found in the pipeline as described in *BICHIR-PLS specification*, section
Request pipeline and latency. Every write takes effect in one cycle, on both banks together
where it needs two, and its write-back keeps the other bytes. The SRAM therefore always
holds the result of one serial order of the shader's and the tile port's writes, so the
final word equals one of the serial orders. The model checks this byte by byte, and the
grant of both banks together is a decision below rather than a checked property.

Decisions
~~~~~~~~~

The description of the pipeline leaves the following open. The model was written, and
checked, with these choices, and the RTL must follow them.

.. list-table::
   :header-rows: 1

   * - question
     - decision
   * - Is a later request to a busy word held, or is the write-back suppressed?
     - It is held. The write-back is never suppressed and always takes its bank in the cycle
       after the RMW's read.
   * - Is the busy check per pixel and bank, or per pixel?
     - Per pixel and bank. A check per pixel would hold accesses to the other half of the
       pixel for no gain.
   * - Does the busy table need entries of its own?
     - No. A word is busy only in the cycle of its write-back, and in that cycle the arbiter
       already gives the bank to the write-back. The model reaches the same 2,093,988 states
       with the busy check removed. The busy term can therefore be the write-back register's
       valid bit and pixel, compared per bank, and may be kept as an assertion.
   * - How many write-back registers are there?
     - One per bank. A tile write whose mask covers part of both halves, or a shader RMW and a
       tile RMW on different banks in the same cycle, write back two banks in one cycle.
   * - How is a request that covers both banks granted?
     - Both banks in the same cycle, or neither. This covers 16-byte shader variables, every
       tile read (a tile read returns the whole pixel) and tile writes whose mask touches both
       halves. A grant bank by bank could let a shader write and a tile write to one pixel land
       in opposite orders in the two halves, a result that no serial order gives.
   * - When is a write a plain write?
     - When its variable, or the tile mask, covers the whole 64-bit word of that bank. Any
       other write to the bank is an RMW.
   * - Does a disabled lane take an output-queue entry?
     - Yes. It issues as soon as an entry is free, without a bank, so the write-back, busy
       check and tile block never hold it. It passes through the read register and both unpack
       stages like an access, carrying zero, to stay in order.
   * - What does the output-queue reservation count?
     - The requests in the read register, in both unpack stages and in the queue, as they
       stand at the start of the cycle. A response taken in a cycle frees its entry for the
       next cycle.
   * - How does the tile wait counter run?
     - It counts every cycle in which the tile request is at the arbiter and is not granted,
       including a cycle lost to the tile port's own write-back, and clears at the grant. Once
       it has reached 6, shader issues to every bank that the tile request needs are held.
   * - May the shader and the tile port issue in the same cycle?
     - Yes, to different banks.

Note that a 16-byte variable covers both halves of the pixel and so needs two banks, unlike
every narrower variable. The grant rule above covers that case.

Findings
~~~~~~~~

The tile port waits at most 7 cycles, one less than the bound. The worst case is a stream of
RMWs on the tile request's bank, with the last one issued in the sixth waiting cycle, whose
write-back then takes the seventh. A bound of 6 fails on that trace.

Each check was seen to fail on a model with one planted fault:

.. list-table::
   :header-rows: 1

   * - planted fault
     - check that fails
   * - write-back two cycles after the read, without a busy check
     - read data
   * - no shader block after the tile port has waited 6 cycles
     - tile wait bound
   * - disabled lane sent to the output queue at issue, past the read register
     - response order
   * - tile port granted a bank that the shader was granted in the same cycle
     - one access per bank
   * - output-queue reservation that leaves out the read register
     - queue overflow
   * - reservation of a disabled lane never released
     - liveness of the request at issue
   * - merge that drops the SRAM bytes outside the variable
     - bytes outside the variable

Credit links
------------

The model holds the top and two partitions. The top sends a quad, one lane to each
partition, when every partition has a request credit and the tag queue has room. A partition
takes the head of its input queue whenever its pipeline has room, and sends a response
whenever it has one and a response credit. The merge pops when every partition has a
response, in its buffer or arriving on the link, and the shader port has room. Every
register between the two ends is kept: the steering register that drives the request link,
the partition's input register, its ``rq_credit`` register, the top's register that samples
``rq_credit``, the partition's response register, the merge's ``rs_credit`` register and the
partition's register that samples it. The sizes are those of ``pls_pkg`` (4 request and 4
response credits), with 4 requests inside a partition's pipeline, 11 tags and a shader port
of 2 entries. The shader side may offer a quad, and ``sh_rsp_ready`` may be high, in any
cycle or in none, and a core reset may come once at any point of the traffic.

.. list-table::
   :header-rows: 1

   * - property
     - result
   * - A request never reaches a partition whose input register and queue already hold
       ``RQ_CREDITS`` requests.
     - holds
   * - A response never reaches a top buffer that holds ``RS_CREDITS`` responses.
     - holds
   * - No credit counter rises above its initial count.
     - holds
   * - Every partition holds exactly as many requests and responses as the tag queue holds
       tags, so none is lost, repeated or merged with another quad.
     - holds
   * - From every state, every request can be answered and the top can send again, also after
       ``sh_rsp_ready`` has been held low until every queue is full.
     - holds
   * - No state is stuck.
     - holds

No error was found. While ``sh_rsp_ready`` is low, the back-pressure reaches the steering
register through the response credits, the partitions' pipelines and the request credits,
and no message is dropped on the way.

Decisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - question
     - decision
   * - How do the credit counters start after reset?
     - At ``RQ_CREDITS`` at the top and ``RS_CREDITS`` in each partition, in the first cycle
       after reset.
   * - Which registers does the core reset clear?
     - Every valid and credit-pulse register of both links, at both ends, in the same cycle.
       A pulse that survives the reset is counted on top of the initial credits.
   * - When may a returned credit be used?
     - In the cycle after the receiving register has sampled its pulse, added to the counter
       so that a counter at zero can still send on it.
   * - Does a request taken straight from the input register, with the queue empty, return a
       credit?
     - Yes, like every other request taken.
   * - Does a response that the merge takes straight from the link return a credit?
     - Yes, like every other merged response.
   * - May a request reach the input queue in a cycle in which the full queue is popped?
     - No. The credits keep the input register and the queue together at ``RQ_CREDITS`` or
       fewer, so the queue needs exactly ``RQ_CREDITS`` entries, and an arrival at a full
       queue can be asserted as an error whatever is popped.

Each check was seen to fail on a model with one planted fault:

.. list-table::
   :header-rows: 1

   * - planted fault
     - check that fails
   * - sender starts with ``RQ_CREDITS`` + 1 credits
     - request at a full input queue
   * - partition sends without a response credit
     - response at a full top buffer
   * - partition's ``rq_credit`` register left out of the reset
     - request credit beyond the initial count
   * - merge's ``rs_credit`` register left out of the reset
     - response credit beyond the initial count
   * - merge pops when any partition has a response
     - message count against the tag queue
   * - request taken from the input register returns no credit
     - stuck state, and progress of the sender
   * - response merged from the link returns no credit
     - every request is answered

Test cases from the models
--------------------------

The cycles below are those in which a request is at issue (in the second pack register), one
request per cycle unless a stall is stated. A partition testbench reaches them by sending the
requests on consecutive cycles of the request link with credits in hand and ``rs_credit``
pulsed as stated. Pixels are quad indices in buffer 0, and byte ``n`` is bit ``8*n`` upward
in the 128-bit pixel.

RMW then read of the same byte. Pixel 0 holds zero. In cycle 0 an RMW writes 0x5A to byte 0
(a UINT8 variable at offset 0), and in cycle 1 a read of the same variable follows. The read
must be held in cycle 1 by the write-back and return 0x5A. This catches a write-back that is
later than the cycle after the read, or a read that is not held behind it.

Plain write then RMW of its neighbour. In cycle 0 a plain write puts 0x0000000000001122 in
bits 63:0 of pixel 0 (an 8-byte UINT16 variable at offset 0), and in cycle 1 an RMW writes
0x33 to byte 1 (a UINT8 variable at offset 1). A read of the 8-byte variable afterwards must
return byte 0 as 0x22 and byte 1 as 0x33, with bytes 2 to 7 zero. This catches a merge that
does not take the bytes outside the variable from the SRAM output.

Read then disabled lane. In cycle 0 a read of pixel 0 issues, and in cycle 1 a request with
``rq_en`` 0 follows, with ``rs_credit`` held low for both. When credits are returned, the
read's response must come first and the zero response second. This catches a disabled lane
that skips the read register or the unpack stages.

Responses held with reads streaming in. Three reads issue in cycles 0, 1 and 2 with no
``rs_credit`` pulse, followed by more reads. Issue must stop once the output queue, the
unpack stages and the read register together hold as many requests as the queue has entries,
no response may be lost or repeated, and all of them must leave in order once credits return.
This catches a reservation that does not count every stage after issue.

Disabled lanes in a long run. A run of at least twice the output-queue depth of requests
with ``rq_en`` 0, mixed with reads, must all return, and a read after them must still issue.
This catches a reservation that a disabled lane never releases.

Tile request behind a stream of RMWs. A tile read job runs on buffer 0. A tile pixel reaches
the arbiter in cycle 0, together with a shader read of pixel 0 in bank 0, which wins. From
cycle 1 on the shader offers an RMW on bank 0 whenever it can issue (cycles 1, 3 and 5, with
the write-backs in cycles 2, 4 and 6). The shader must be held in cycle 6, and the tile port
must be granted in cycle 7 after a wait of 7 cycles. The testbench asserts a wait of at most 8
cycles throughout. This catches a missing or late shader block.

Shader and tile port on one bank in one cycle. A tile read job runs on buffer 0. A tile read
of pixel 0 and a shader read of byte 0 of pixel 0 reach the arbiter in cycle 0. The shader
read must be granted alone in cycle 0 and the tile read in cycle 1, and both must return the
pixel's data. The testbench asserts that no bank macro sees two requests in one cycle, which
the single-port macro would otherwise take silently.

Both halves of a pixel against a tile write. A tile write job with the whole-pixel mask
writes pixel 0 with all bytes 0xBB while the shader writes a 16-byte UINT32 variable of pixel
0 with all bytes 0xAA, the two arriving at the arbiter in the same cycle and, in a second run,
one cycle apart in either order. After both, pixel 0 must read all 0xAA or all 0xBB, never
one half of each. This case comes from the grant decision, not from a model trace, because
the model keeps a single byte of storage.

The link cases below run on the partition testbench, acting as the top, unless they name the
top. Credits are counted from reset as the top counts them.

Input queue held full. After reset ``rs_credit`` is held low until the partition's pipeline
is full and has stopped taking from its input queue, and a lane is sent in every cycle in
which a request credit is held. The partition must take all ``RQ_CREDITS`` lanes that the
credits allow without its input-queue assertion firing, and no ``rq_credit`` pulse may come
until responses are taken. Once ``rs_credit`` pulses again, every response must arrive in
order, with one ``rq_credit`` pulse for every lane.

Responses held at the top. On the top, ``sh_rsp_ready`` is held low from reset while the
shader side offers a quad in every cycle. No partition may send more than ``RS_CREDITS``
responses before its first ``rs_credit`` pulse, no top buffer may overflow, and the top must
stop accepting. After ``sh_rsp_ready`` rises, every response must come back in order with its
tag.

Reset with a request credit in flight. A lane is sent and taken, and ``rst_n`` is asserted
in the cycle in which ``rq_credit`` is high. After reset ``rq_credit`` must be low, and with
the partition held as in the first case it must take exactly ``RQ_CREDITS`` lanes before its
first pulse.

Reset with a response credit in flight. A response is returned and ``rs_credit`` is pulsed
in the cycle in which ``rst_n`` is asserted. After reset the partition must send at most
``RS_CREDITS`` responses before the next ``rs_credit`` pulse.

One partition ahead of the others. On the top, two quads are sent, and one partition's
responses to both arrive before any other partition answers (the others are held by tile
traffic on their banks). The merge must wait for every partition, and both responses must
leave the port in order with their own tags and data.

Requests taken from the input register. The partition is kept idle, and single lanes are
sent with gaps, so that each one is taken from the input register with the queue empty.
Every lane must return an ``rq_credit`` pulse, and after more than ``RQ_CREDITS`` such lanes
a burst of ``RQ_CREDITS`` lanes must still be accepted.

Responses merged from the link. On the top, with every response buffer empty and
``sh_rsp_ready`` high, single quads are sent with gaps so that the merge takes each response
from the link in its arrival cycle. Every merge must pulse ``rs_credit``, and after more than
``RS_CREDITS`` such quads a burst must still be answered.
