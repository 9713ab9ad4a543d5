BICHIR-PLS partition
====================

``pls_part`` holds one pixel of every quad of both tile buffers in four ``fakeram_256x64``
macros, and serves one lane of each shader request and the tile port's pixels. Bank
``2*b + h`` (``u_bank0`` to ``u_bank3``) holds bits ``64*h + 63`` to ``64*h`` of buffer ``b``,
addressed by the quad index. The ports, links and credits are those of *BICHIR-PLS
interface*, section "Partition ports". Every input is sampled by a register and every output
comes from one.

Shader requests pass through an in-order pipeline that never stalls after issue. The tile port
has its own queue and takes the banks that the shader leaves free, with a bound on its wait.

.. list-table:: Units
   :header-rows: 1

   * - module
     - contents
   * - ``pls_part_inq``
     - input register, input queue, ``rq_credit``
   * - ``pls_part_pack``
     - pack stages A and B with ``CONV_CH`` ``pls_pack_channel``, byte mask and banks of the
       request
   * - ``pls_part_issue``
     - issue decision, shader write-back register, SRAM pins, response slot register
   * - ``pls_part_busy``
     - busy check
   * - ``pls_part_arbiter``
     - bank arbiter and tile wait counter
   * - ``pls_part_outq``
     - response slot count, field extraction, two read entries
   * - ``pls_part_unpack``
     - unpack stages A and B with ``CONV_CH`` ``pls_unpack_channel``, response credits,
       ``rs_valid`` and ``rs_data``
   * - ``pls_part_tile``
     - tile input registers, pixel queue, tile write-back, tile responses and credits

Pipeline
--------

Edges are counted as in *BICHIR-PLS specification*, section "Request pipeline and latency",
where the top's steering register loads the request link at edge 1.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 2
     - input register, which loads every cycle straight from the link
   * - 3
     - pack A, from the input register or, when the queue holds requests, from its head
   * - 4
     - pack B
   * - 5
     - SRAM input latch, driven by the issue logic from pack B in the same cycle
   * - 6
     - read entry, loaded with the channel fields taken from the SRAM output
   * - 7
     - unpack A
   * - 8
     - unpack B, which drives ``rs_data``, and ``rs_valid``

A read is therefore on the response link at edge 8, and at the top's port at edge 9. At
``CONV_CH`` below 4 a four-channel variable takes two passes through each converter, so a
read of one is on the link at edge 9. ``CONV_CH`` 3 builds two converters a stage, because
no format has three channels.

The partition registers ``rst_n`` once before it fans out, so it leaves reset one cycle after
its ``rst_n`` rises. A request that the top sends at its own first edge out of reset reaches
the input register one edge later and is served. Reset clears every queue, credit count and
valid bit and drops whatever was in flight, including a pending write-back. Data registers
have no reset.

Input queue and request credits
-------------------------------

The input queue has ``RQ_CREDITS`` (4) entries. A request occupies a credit from the cycle
that the top sends it until pack A takes it, and ``rq_credit`` pulses in the cycle after
that. The input register must pass its request on at every edge, to pack A or to the queue,
so the queue alone must hold all four when pack is stalled. The queue is bypassed while it is
empty. Its head multiplexer is selected by registered one-hot pointers, because it lies in
front of the converters' first stage.

The credit loop is four cycles long. A request sent at edge ``k`` is taken by pack A at
``k + 2``, the top registers the pulse at ``k + 3`` and may send on it at ``k + 4``. Four
credits therefore carry one request per cycle, provided the top spends a credit in the cycle
after it registers the pulse.

Pack
----

Pack A and B hold the request's fields, its byte mask and its banks, and the converters hold
the packed channel fields. The byte mask has the variable's bytes set. A request touches the
bank of each half where its mask is set, in its own buffer, so a 16-byte variable touches both
banks and a disabled lane (``rq_en`` 0) touches none. A write whose mask covers the whole
bank word (an 8- or 16-byte variable) is a plain write, and any narrower write is a
read-modify-write (RMW). Reads and disabled lanes pass pack without loading the converters.

The packed variable is repeated across the 16 bytes of the pixel. Because a variable is
aligned to its size, each copy lies on a multiple of the size, and the byte mask selects the
one at the offset. This keeps a shifter off the SRAM write data.

At ``CONV_CH`` below 4 an enabled four-channel write stays in pack for two passes, channels 0
and 1 first. When the second pass enters pack B, the first pass's fields are kept in a
64-bit register beside it, and the write issues with all four.

Issue
-----

Issue looks at pack B, the write-back registers and the tile request, and in one cycle grants
banks and drives the SRAM pins, so the macros' input latches are the issue registers. The
request at issue goes when all of the following hold:

* Every bank that it touches is free of a write-back, is not busy for its pixel, and is not
  held for the tile port.
* Fewer than four responses are in flight after this cycle (section "Read path").
* It is not the cycle after a four-channel read at ``CONV_CH`` below 4.

A request that touches both banks of its buffer is granted on both in one cycle or not at
all. A disabled lane touches no bank, so it goes as soon as a response slot is free and never
marks anything busy.

An RMW reads its word at issue. In the next cycle the write-back merges the packed bytes
with the SRAM output, byte by byte under the mask, and writes the word back. That cycle is
reserved for the write-back on its bank. An RMW of the shader and a plain write or read on the
other bank of its buffer may issue in consecutive cycles, so RMWs to different banks can run
faster than one every two cycles. A tile write under a mask that covers part of a half is an
RMW of that bank in the same way.

Busy check
~~~~~~~~~~

The pixel and bank of an RMW whose write-back is pending are busy, and any request to that
word is held at issue. Because the write-back always follows the read by exactly one cycle, a
word is busy only in the cycle of its write-back, when the arbiter gives the bank to the
write-back anyway. The check is therefore a compare of the write-back's quad with the
request's quad on each bank that has a write-back, and it never holds a request that the
arbiter would grant. The *Protocol models* page, section "Decisions", records this result.

Write-back state is kept per source. The shader has one write-back register (bank, quad,
byte mask and the packed word), since it starts at most one RMW a cycle. The tile port keeps a
pending bit for each half and takes quad, data and mask from the head of its queue, which it
pops only after the write-back. Together they cover every case of one write-back register a
bank, with up to three write-backs in one cycle.

Bank arbiter
~~~~~~~~~~~~

.. list-table:: Grant order on each bank and cycle
   :header-rows: 1

   * - priority
     - source
   * - 1
     - RMW write-back, shader or tile, always in the cycle after its read
   * - 2
     - shader request at issue, unless the tile request is urgent and needs the bank
   * - 3
     - tile request

The tile wait counter counts the cycles in which the tile request is at the arbiter and is
not granted, and clears at the grant. Once it reaches 6 the tile request is urgent, and new
shader issues to every bank that it needs are held. A shader RMW issued in the sixth waiting
cycle still takes the seventh for its write-back, so the tile access is granted after at most
7 waiting cycles, within the bound of 8. An assertion in ``pls_part_arbiter`` checks the bound
in every simulation. Holding the shader stalls the shader pipeline of this partition alone.

Read path
---------

Every request issues into the read path, with zero data for a write or a disabled lane, so
the responses stay in request order. At the edge after issue the read entry is loaded with
the channel fields of the variable, taken from the SRAM output of the request's buffer and
right-aligned. Channels that the format does not have, and every channel of a zero response,
get a zero field, and a zero response converts as FLOAT32 so that R11G11B10F gives no 1.0 in
channel 3. Unpack A and B follow. ``rs_valid`` rises with unpack B only when the partition
holds a response credit.

The response credit count starts at ``RS_CREDITS`` (4), gains one for each ``rs_credit``
pulse and loses one for each ``rs_valid`` beat. The loop is three cycles long: a beat that
starts at edge ``m`` is taken by the top at ``m + 1``, whose pulse the partition registers at
``m + 2``, in time for a beat that starts at ``m + 3``. Four credits leave one cycle to spare.

Unpack A and B can hold their contents while the head waits for a credit, but the SRAM
output must be taken at the edge after issue. Issue therefore reserves a response slot, and
holds while four are in flight. A request holds its slot from its issue edge to the edge that
ends its beat, four cycles with no credit wait, so four slots carry one request per cycle. The
beat shown in the current cycle frees its slot for the issue in the same cycle. When the head
waits, the four responses rest in unpack B, unpack A and the two read entries, which is why
there are two entries.

At ``CONV_CH`` below 4 a four-channel read takes channels 2 and 3 in its first pass through
unpack, and parks the fields of channels 0 and 1 in a 64-bit register for its second pass,
so it leaves the read entry after one cycle and occupies one slot. The first pass's values
are kept in a 64-bit register that drives ``rs_data`` bits 127 to 64, and that register is
loaded with zero for every response of one pass. Issue rests for the cycle after a
four-channel read, so the read path is not overrun by requests it cannot pass on, and a
tile access can use the banks in that cycle.

Tile port
---------

Tile commands enter through registers into a queue of ``TC_CREDITS`` (2) pixels, which also
holds the half-filled pixel of a write between its two beats. ``tc_credit`` pulses when a
pixel leaves the queue: at its grant for a read or a plain write, and with its write-back for
an RMW. ``tile_write``, ``tile_buf`` and ``tile_mask`` are registered, and the banks and the
RMW halves of a pixel are decoded from them a cycle later. A read needs both banks of the
buffer, and a write needs the banks of the halves where the mask is set.

A tile access is offered to the arbiter when its pixel is complete, no tile write-back is
pending, the port did not issue in the previous cycle, and one of the ``TR_CREDITS`` (2) tile
response credits is held. The credit is taken at the grant. A read returns bits 63 to 0 at
the edge after its SRAM access and bits 127 to 64 at the next. A write returns its zero beat
at the edge after its access, plain or RMW. For an RMW that is the edge that latches its
write-back, and ``tc_credit`` pulses at the same edge. Because a read answers in two beats,
the port issues at most one pixel every other cycle, which is twice the rate that the tile
engine sends to one partition.

The tile command loop is five cycles for a read: a pixel sent at edge ``k`` is complete at
``k + 2``, granted and popped in the next cycle, and the top may send again on the returned
credit at ``k + 5``, so the command credits alone would carry a read every 2.5 cycles. A
tile response credit taken at a grant is usable again six cycles later when the top pulses
``tr_credit`` in the cycle after the second beat, so with ``TR_CREDITS`` (2) reads then run at
one pixel every three cycles, still above the one every four cycles that the tile engine
sends to each partition.

Clock gating
------------

Each input-queue entry, each read entry, each half of each tile-queue entry, the tile's upper
read half, the shader write-back register and, at ``CONV_CH`` below 4, the two 64-bit pass
registers of pack and unpack are behind ``pls_clock_gate``, enabled only when they load. The
converters gate their own stages. The input registers load every cycle, because an enable
there would put logic between the link and its first register. ``scan_en`` is the test enable
of every gate, and ``test_mode`` has no function in the partition.

Verification
------------

The partition testbench ``pls_part_tb`` plays the top on every link, with the credit
registers the top has, and checks each response and each tile beat against its own store of
both buffers. Its conversion model covers FLOAT32, UINT32 and SINT32 and the clamps and
extensions of the 8- and 16-bit integer formats. The other formats are checked against codes
computed by hand and against every line of ``tests/cases/conv_pack.hex`` and
``tests/cases/conv_unpack.hex``, which the format model writes. The partition is
instantiated with its default parameters, and the bench observes it at its ports alone. The clock period is read from ``+period_ns`` in nanoseconds.

The target ``make part-test`` builds the bench at ``CONV_CH`` 4 and again from a copy of the
partition's top with its default changed to 2, and runs the second build with
``+conv_ch=2`` so that the bench expects two converters a stage. The target stops if the copy
differs from the original in anything but that one line. Every flop starts at a random value,
and an assertion or a mismatch fails the run. The sign-off runs are the six runs below at
``CONV_CH`` 4, and CI judges their mutants too. The target ``make part-lint`` lints the
partition at both widths.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - contents
   * - ``rate``
     - back-to-back reads and plain writes of 8 and 16 bytes, RMW chains on one word, one
       pixel and many pixels, isolated reads for latency, disabled lanes, and a tile read of
       both buffers at the end
   * - ``random``
     - random reads and writes of random formats, sizes and offsets on a few quads of both
       buffers, partial enables, and ``rs_credit`` withheld for 5 to 60 cycles at a time
   * - ``tile``
     - tile reads and writes under four masks on the other buffer beside random shading, then
       on the same buffer under a full-rate RMW stream on both of its banks
   * - ``reset``
     - three resets in mid-traffic, with tile writes and responses held back, each followed
       by a request and a tile command from the first cycle after it, then resets 2 to 9
       cycles after a tile write that covers part of both halves, after which the bytes
       outside its mask must be unchanged
   * - ``formats``
     - hand-computed codes of every stored format, checked raw through the tile port and
       on read-back, including SNORM8 -128 written by the tile port and subnormals that only
       the bits below the round bit round up, then every line of both vector files, an
       ordinary format through all four converters at once and a packed format through the
       converter of its own channel
   * - ``cases``
     - the test cases of *Protocol models*, section "Test cases from the models", the link
       cases that it names for the partition bench, a tile read beside a stream of disabled
       lanes and after a four-channel read, a tile read behind a full-rate read stream on
       its bank, and response credits held for 1 to 8 cycles at each point of a read stream

.. list-table:: Measured in the bench
   :header-rows: 1

   * - figure
     - ``CONV_CH`` 4
     - ``CONV_CH`` 2
   * - cycles per read or plain write of 8 bytes
     - 1.00
     - 1.00
   * - cycles per read or plain write of 16 bytes
     - 1.00
     - 2.00
   * - cycles per RMW, one word, one pixel or many pixels on one bank
     - 2.00
     - 2.00
   * - read latency in edges from acceptance at the top, 1 to 8 bytes
     - 9
     - 9
   * - read latency, four-channel variable
     - 9
     - 10
   * - tile wait behind a stream of shader RMWs on its bank
     - 7
     - 7
   * - tile wait behind a full-rate stream of shader reads on its bank
     - 6
     - 6
   * - lanes taken with ``rs_credit`` held low from reset
     - 14
     - 14

Each check was seen to fail once on a copy of the RTL with one planted fault: write-back
priority removed, tile block removed, merge without the SRAM bytes, five response slots,
``rs_valid`` without a credit, banks taken by disabled lanes, no rest after a four-channel
read, tile grant over a pending write-back, the request credit returned at the pop
instead of the take, a tile urgency threshold of 7, the second read entry loaded in the
wrong cycles, a partial tile write that writes its whole upper half at the grant, and a
converter that ignores fraction bit 21 in its sticky bit. All runs also pass in the four-state simulator, where a check fails if
``rq_credit``, ``rs_valid``, ``tc_credit``, ``tr_valid`` or ``scan_out`` is unknown after
reset.
