Dunlin-FEC specification
========================

Dunlin-FEC is a 512-bit forward error correction encoder for one 400G carrier of a
coherent transponder DSP. It takes client payload as a 512-bit valid/ready stream and
sends 512 coded bits in every cycle of a 1.0625 GHz clock (544 Gb/s). It encodes one of
three product-like codes, selected in-band for each frame: a staircase code (SC), a
continuously interleaved BCH code (CI) and an oFEC-style code (OF). Every coded bit lies
in exactly two component codewords, one along its row and one along a column or diagonal
of the frame that follows, except the bits of a closing frame and of the last frame before
a reset, which lie in their row codewords only. The encoder therefore keeps the previous frame in SRAM and
reads it back in column or diagonal order while the current frame streams in.

The block is built in ASAP7 as four hardened encoder slices (``fec_slice``) and one
hardened sequencer (``fec_seq``) under the top level ``dunlin_fec``. Every port, status
bit and outcome that can be observed at the ports is listed in the interface notes
(*Dunlin-FEC interface*). The review findings and the tests that cover them are in
*Dunlin-FEC design review*.

Codes and frame geometry
------------------------

A frame is a square of W rows by W columns, with W = 32C. A row holds C chunks of 32
bits. The last chunk of a row is the check chunk, and the other C - 1 chunks carry
payload.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Code
     - W
     - C
     - Cycles a frame
     - Payload words a frame
     - Component code
     - Check bits r
     - Fixed zeros z
     - Overhead
   * - SC
     - 0
     - 512
     - 16
     - 512
     - 480
     - (x+1)m1m3m5 over GF(2^10), length 1023
     - 31
     - 1
     - 6.67%
   * - CI
     - 1
     - 384
     - 12
     - 288
     - 264
     - m1m3m5 over GF(2^10), shortened to 766
     - 30
     - 2
     - 9.09%
   * - OF
     - 2
     - 256
     - 8
     - 128
     - 112
     - (x+1)m1m3m5 over GF(2^9), shortened to 508
     - 28
     - 4
     - 14.29%

Mode code 3 is invalid. After reset the block is in SC.

The fields are GF(2^10) with x^10 + x^3 + 1 and GF(2^9) with x^9 + x^4 + 1, and mi is
the minimal polynomial of alpha^i. The generator polynomials, written as hexadecimal
numbers whose bit i is the coefficient of x^i, are:

.. list-table:: Generator polynomials
   :header-rows: 1

   * - Mode
     - m1
     - m3
     - m5
     - g(x)
     - Degree
   * - SC
     - 0x409
     - 0x40f
     - 0x50d
     - 0xf1fb3335
     - 31
   * - CI
     - 0x409
     - 0x40f
     - 0x50d
     - 0x50a91113
     - 30
   * - OF
     - 0x211
     - 0x259
     - 0x331
     - 0x17a37d8b
     - 28

Codeword
~~~~~~~~

The codeword of row r of frame n has 2C chunks. Chunks 0 to C - 1 are the cross part,
read from frame n - 1, and chunks C to 2C - 1 are row r of frame n itself. Chunk q
occupies the degrees 32(2C - 1 - q) to 32(2C - 1 - q) + 31, and bit b of a chunk is the
coefficient of degree 32(2C - 1 - q) + b. The cross part therefore takes the highest
degrees and the check chunk (q = 2C - 1) takes degrees 0 to 31.

In the check chunk, bits z to 31 hold the parity p(x) and bits 0 to z - 1 are fixed at
zero, where z = 32 - r. They are stored and sent as zero. The used positions therefore
span exactly 64C - z degrees (1023, 766 and 508), which never exceeds the natural length
of the component code. A span of 1024 would contain a codeword of weight 2.

The code is systematic. If I(x) is the polynomial of the 2C - 1 information chunks, taken
with the chunk at q = 2C - 2 at degree 0 (that is, the codeword divided by x^32 and with
the check chunk removed), then

    p(x) = I(x) * x^r mod g(x),    bit (z + i) of the check chunk = coefficient i of p(x).

Every codeword c(x) is then a multiple of g(x), so its syndrome c(x) mod g(x) is zero.

Bit b of chunk c of row r of a frame is column 32c + b of that row.

Cross parts
~~~~~~~~~~~

In SC and OF, chunk t of the cross part of row r is column r of frame n - 1, rows 32t to
32t + 31. Bit i of that chunk is row 32t + i.

In CI the cross part runs on a wrapped diagonal. For r = 32m + o, chunk t is taken from
rows 32t to 32t + 31 of frame n - 1 at column 32((m + t) mod C) + ((o + t) mod 32), and bit
i of the chunk is row 32t + i. Each bit of frame n - 1 lies in exactly one cross part.

The first frame after reset and the first frame in a new mode use an all-zero frame
n - 1.

Lanes, slots and throughput
---------------------------

The 512-bit bus has 16 lanes of 32 bits, lane k on bits 32k to 32k + 31. Lane k belongs to
slice k div 4 and is encoded by sub-encoder k mod 4 of that slice.

Rows are taken in groups of 32, group m holding rows 32m to 32m + 31. In slot (m, t, e),
lane k carries chunk t of row 32m + 2k + e. Slots run in the order m, then t, then e, so
the slot index within a frame is s = 2Cm + 2t + e. A frame takes W/32 groups of 2C slots,
which is W^2/512 cycles. A lane therefore alternates between an even and an odd row, and
each sub-encoder holds exactly two open codewords (e = 0 and e = 1).

Slots with t < C - 1 are payload slots and slots with t = C - 1 are check slots.
Payload word j of a client frame fills payload slot j of a coded frame, counted in slot
order. For payload slot (m, t, e), j = 2(C - 1)m + 2t + e, and lane k of that word becomes
chunk t of row 32m + 2k + e.

In slot (m, t, e) a sub-encoder absorbs cross chunk t and payload chunk t - 1 of the row
32m + 2k + e into the state of codeword e (at t = 0 there is no payload chunk and the state
starts from zero). Both streams then line up in one Horner step of 64 bits:

    S(t+1) = ( S(t) * x^32 + ( X(t) * x^(32(C-1)) + R(t-1) ) * x^r ) mod g(x),    S(0) = 0

where X(t) is the cross chunk, R(t-1) is the payload chunk of slot t - 1 and each chunk is
read as a polynomial of degree below 32. After the slot with t = C - 1, S(C) is p(x), and
the check chunk is sent in the output slot (m, C - 1, e).

Each lane absorbs 32 new coded bits a cycle, so the block sends a sustained 512 coded bits
a cycle. Each mode's overhead sets the payload rate: 510 Gb/s in SC, 498.7 Gb/s in CI and
476 Gb/s in OF.

The number of sub-encoders a slice is the package parameter ``SUBENCODERS``. It is 4, as
planned. The first synthesis of the slice came in under its planned size with four
(12,470 cells against 23,000, run slice_map_lvt), so the fallback of three, which would
need this geometry to be derived again, is not used.

Slot timing
-----------

All timing below counts cycles of the core clock from the cycle T in which the
sequencer's slot register shows a slot on ``slot_*``. Every partition port is driven by a
register and captured by a register inside the partition, so each crossing between
partitions takes exactly one cycle.

.. list-table:: Pipeline of one slot
   :header-rows: 1

   * - Cycle
     - Where
     - What
   * - T - 16
     - sequencer
     - the mode controller commits the type and mode of a frame whose slot 0 is at T
   * - T - 7
     - sequencer
     - ``mem_rd_*`` register holds the read of the slot's cross tile word
   * - T - 6
     - slice
     - read address register
   * - T - 5
     - slice
     - bank register presents the read to the SRAM (R = 5)
   * - T - 3
     - slice
     - read capture register
   * - T - 2
     - slice
     - ``mem_word`` register
   * - T - 1
     - sequencer
     - ``mem_word`` input register
   * - T
     - sequencer
     - slot register; for the slot with e = 0, the tile register is loaded at the end of this cycle
   * - T + 1
     - top
     - slot input register; the FIFO head is taken or discarded in this cycle
   * - T + 2
     - top
     - ``row_*`` register: lane data and slot control for the slices
   * - T + 2
     - sequencer
     - ``cross_chunk`` register
   * - T + 3
     - slice
     - row input register and cross chunk register; the data term is formed
   * - T + 4
     - slice
     - data term register and state update; bank register presents the payload write
       (d = 4)
   * - T + 5
     - slice
     - ``check_chunk`` register and check word register (check slots)
   * - T + 6
     - top
     - check input register and the last stage of the payload delay line
   * - T + 7
     - top
     - ``coded_*`` registers

A payload word taken from the FIFO in cycle T + 1 therefore appears on ``coded_data`` six
cycles later, in cycle T + 7.

Memory
------

Each slice holds four single-port 256 x 128 SRAMs (``fakeram_256x128`` behind the wrapper
``fec_sram_256x128``), 512 Kb across the block. Banks 0 and 1 form pair 0, banks 2 and 3
form pair 1. Frame n writes pair n mod 2 and reads the other pair. The pair of a frame is
sent with its slots (``slot_pair``), and it alternates from frame to frame whatever the
mode.

A word holds chunk c of the four rows of one parity that the slice's lanes carry. Word
(g, c, e) of slice s holds rows 32g + 8s + 2j + e for j = 0 to 3, row j in bits 32j to
32j + 31. It is stored in bank e of its frame's pair at address gC + c. SC fills both banks
of a pair (256 words each), CI uses 144 words and OF 64.

Writes
~~~~~~

In every cycle a slice writes at most one payload word and one check word, always into
different banks, and reads at most one word. Each bank has its own address and
write-data select.

* A payload word is presented to its bank d = 4 cycles after its slot (cycle T + 4), into
  bank e of its frame's pair at address mC + t. Check slots write no payload word.
* A check word (m, C - 1, e) is ready in its check word register in cycle T + 5. It is
  presented in the first cycle from T + 6 on in which its bank has neither a read nor a
  payload write. The slice holds two check words, one for each parity.

Reads
~~~~~

The read for slot (m, t, e) of frame n is presented R = 5 cycles ahead of the slot (cycle
T - 5). It reads bank e of the pair of frame n - 1 at address tC + c, where c = m in SC and
OF and c = (m + t) mod C in CI. The two reads of slots (m, t, 0) and (m, t, 1) return the
32 rows by 32 columns of one tile: row group t and chunk c of frame n - 1. Frames that use
an all-zero frame n - 1 present no reads.

Frame boundary
~~~~~~~~~~~~~~

Reads for frame n start 5 cycles before its first slot, while frame n - 1 is still writing
the same pair. In that window the read in cycle x goes to bank (x + 5 - F) mod 2 and the
payload write to bank (x - 4 - F) mod 2, where F is the cycle of slot 0 of frame n. Because
R + d = 9 is odd, they always fall in different banks. Both banks of the pair are then
busy, and a check word that becomes ready waits for a free cycle on its bank.

Every word must be written before it is read. The tightest case is CI, whose diagonal
reads the last group's check word 2(C - 1) = 22 slots into frame n:

.. list-table:: Write-before-read margin of the last group's check words
   :header-rows: 1

   * - Mode
     - Check word (e = 0) ready
     - Presented
     - Last payload write of frame n - 1
     - First read of the word
     - Margin
   * - SC
     - F + 3
     - F + 4
     - F + 1
     - F + 505
     - 500 cycles
   * - CI
     - F + 3
     - F + 4
     - F + 1
     - F + 17
     - 12 cycles
   * - OF
     - F + 3
     - F + 4
     - F + 1
     - F + 121
     - 116 cycles

The margin counts the free cycles between the write and the read of the same word. The
check word with e = 1 is one cycle later on both sides. A word of frame n - 1 is last read
6 cycles before frame n + 1 begins, and frame n + 1 first writes that pair 4 cycles after
it begins, so no word is overwritten before it is read.

Read crossbar
-------------

In two consecutive cycles each slice sends the words e = 0 and e = 1 of one tile to the
sequencer, 512 bits a cycle across the four slices (``mem_word``, slice s on bits 128s to
128s + 127). Tile row i (i = 0 to 31) is row 32t + i of frame n - 1, which is row j = (i mod 8)
div 2 of the word with e = i mod 2 from slice i div 8.

The sequencer holds the e = 0 words for one cycle, then loads the whole tile into the tile
register, rotated for CI: rotated row i, column b, is tile row i, column (b + t) mod 32 in
CI and column b in SC and OF. For slot (m, t, e), the cross chunk of lane k is column
2k + e of the rotated tile, with bit i taken from row i. The sequencer sends each slice the
cross chunks of its four lanes (``cross_chunk``, lane k on bits 32k to 32k + 31), and it
sends zero for every slot of a frame that uses an all-zero frame n - 1.

Mode controller
---------------

The mode controller in the sequencer owns the slot schedule for the whole block. It runs
frames back to back from reset. Each frame is a normal frame or a closing frame, and each
has a mode. The controller commits the type and mode of the next frame 16 cycles before
it begins.

Client frames and synchronisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Client frames are delimited by ``client_sof`` on their first payload word. Payload slot 0
of a coded frame takes only a word with ``client_sof``, so every client frame starts at
the start of a coded frame. The top is either in sync or hunting, and it is hunting after
reset.

* Hunting: a FIFO head word without ``client_sof`` is discarded, one a cycle, in every
  cycle except those of a closing frame, including the cycles before the first frame
  after reset. In payload slot 0 of a normal frame, a head word with ``client_sof`` is taken, and
  the top is then in sync. Otherwise the frame is sent with zero payload.
* In sync: each payload slot of a normal frame takes the FIFO head. If the FIFO is empty,
  the slot is sent as zero, ``status_underflow`` is set, and the top goes hunting, so the
  rest of the frame is zero. If the head word has ``client_sof`` in a payload slot other
  than slot 0, it is left in the FIFO, the slot is sent as zero, ``status_sof_error`` is
  set, and the top goes hunting. If payload slot 0 finds a head word without
  ``client_sof``, it is discarded, the slot is sent as zero, ``status_sof_error`` is set,
  and the top goes hunting.
* A closing frame takes no word from the FIFO and discards none.

So one underflow or a misplaced ``client_sof`` costs the rest of that frame and never
shifts later client frames against the coded frames.

Client frame numbers count client frames only. Frame 0 is the first client frame taken
after reset, and the count advances by one each time payload slot 0 takes a word with
``client_sof``. Zero-filled frames and closing frames have no number. The number of the
next client frame to be taken is shown on ``status_frame`` (16 bits, wrapping).

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A client transfer with ``client_cfg`` high is a configuration packet. It carries the new
mode in ``client_data[1:0]`` and the client frame number N from which it takes effect in
``client_data[31:16]``. The other bits and ``client_sof`` are ignored. A packet never
enters the FIFO and uses no payload slot.

A packet accepted at the client port in cycle c is judged by the mode controller in cycle
c + 3, against every client frame whose first word was taken from the FIFO in cycle c + 1
or earlier. A word that follows the packet in the client stream is taken in cycle c + 3 at
the earliest, so it is never counted before the packet is judged. Let D = (N - next) mod
2^16, where next is the number of the next client frame to be taken. The outcome is:

.. list-table:: Packet outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - mode code 3
     - rejected, ``status_cfg_error`` set
   * - D = 0 or D >= 32768 (frame too near or past)
     - rejected, ``status_cfg_error`` set
   * - a change is pending
     - rejected, ``status_cfg_overrun`` set, the pending change is kept
   * - mode equal to the current mode, nothing pending
     - accepted, no effect
   * - otherwise
     - accepted, pending until the first frame in the new mode begins

The checks are made in the order of the table. The change stops pending in cycle T of
slot 0 of the first frame in the new mode, so a packet judged in that cycle finds nothing
pending. A packet that comes before the first word
of client frame N - 1 in the client stream always has D >= 1. A packet inside frame N - 1
may be rejected as too near.

At each commit point, if a change to mode M for frame N is pending and next = N, the next
frame is a closing frame in the old mode, and the frame after it is the first frame in
mode M. Client frame N is then sent in the first frame in mode M (if it has arrived by
then), and ``status_pending`` falls as that frame begins, in the cycle that the status
timing table of *Dunlin-FEC interface* gives. A packet judged in the cycle
of a commit point counts from the next commit point.

The closing frame is a normal frame of the old mode with all-zero payload. It makes the
last payload frame of the old mode lie in two codewords. The first frame in the new mode
uses an all-zero frame n - 1.

During the closing frame the FIFO is not read, but ``client_ready`` still follows the
space in the FIFO, so the first words of the new frame are loaded before its first payload
slot.

Packet rate
~~~~~~~~~~~

Only one change can be pending, so at most one useful packet can be sent for each mode
change. A packet costs one client cycle and no output cycle. In a run of payload slots
with a steady client, the FIFO holds four words ahead of the slot schedule, so a burst of
up to four packets is absorbed without a zero payload word. A fifth packet in a row in a
run of payload slots empties the FIFO in a payload slot, which is then an underflow.

Client input stage and FIFO
---------------------------

The client bus is captured in the input register. A captured payload word enters the
7-entry FIFO in the next cycle, and a captured packet goes to the mode controller. A
transfer takes place in every cycle in which ``client_valid`` and ``client_ready`` are
both high.

``client_ready`` is a register. It is high in cycle c + 1 when the FIFO, after the push
and pop of cycle c, holds at most six words counting the word accepted in cycle c, and
every reset stage is released. A word accepted in cycle c can be taken from the FIFO in
cycle c + 2 at the earliest, and ``client_ready`` answers a take one cycle later, so three
of the seven entries cover the round trip of the registered ``client_ready``, and four are
lead over the slot schedule.

Output
------

``coded_valid`` rises with the first coded word after reset and then stays high.
``coded_sof`` is high with slot 0 of each coded frame, and ``coded_mode`` gives the mode
of the frame. While ``coded_valid`` is low, ``coded_data``, ``coded_sof`` and
``coded_mode`` are zero.

Pass-through
------------

``pass_in`` reaches ``pass_out`` through exactly two registers, with no reset and no
enable. The first stage stands at the south edge and the second at the north edge.

Reset
-----

``rst_n`` is synchronous and active low, and comes from the chip's reset synchroniser.
The top registers it twice (stages 1 and 2) and drives the ``rst_n`` of each partition from
its own stage-2 register. Each partition registers it again (stage 3) and resets its
logic from that register, and the top's own logic is reset from a stage-3 register of its
own, so every level leaves reset on the same clock edge.

``client_ready`` is cleared from stage 1. It falls in the second cycle after ``rst_n`` is
first sampled low, before stage 3 takes effect anywhere, and it rises again in the fourth
cycle after ``rst_n`` is first sampled high, once every stage 3 has been released. No transfer is therefore accepted while the
logic behind the client port is in reset. Words accepted before reset takes effect are
discarded by it.

Reset clears the mode controller, the FIFO, the slot schedule, the sub-encoder control, the
status bits and the coded output registers. The SRAMs, the state files and the data
pipelines are not reset; the first frame after reset reads no SRAM and every codeword
state starts from zero at t = 0. The pass-through pipeline has no reset and is not
affected. A clock-gated register bank with a reset takes (enable or reset) as the
enable of its gate, since a closed gate would hide a synchronous reset.

The minimum length of a reset is two cycles of ``rst_n`` low. It clears every pipeline,
since each reset stage is held for at least one clock edge and every stage is a register
on the one clock. ``coded_valid`` and ``coded_sof`` rise with slot 0 of the first frame in
the 26th cycle after ``rst_n`` is first sampled high, whatever the length of the reset and
the state before it. The first frame is an SC frame. It carries client frame 0 if that
frame's first word is accepted by the 18th cycle after ``rst_n`` is first sampled high,
and has zero payload otherwise.

Clocks, modes and test
----------------------

There is one clock port, ``clk``. In the functional mode (func) it carries ``core_clk`` at
941 ps with ``scan_en`` held at 0, and in the shift mode (shift) it carries ``scan_clk`` at
10 ns with ``scan_en`` at 1. The two never run together.

Scan is full. Every level has eight chains. Top-level chain c runs from ``scan_in[c]``
through chain c of each partition in floorplan order (S0, S1, SEQ, S2, S3) and then
through the top's own flip-flops to ``scan_out[c]``.
Every register bank with an enable is gated by an ICG behind the wrapper
``fec_clock_gate``, whose test enable is ``scan_en``. ``scan_en`` is a static, buffered
net at every level and is never registered, since a registered scan enable would itself
be shifted. No flip-flop has an asynchronous reset, because no ASAP7 scan flip-flop has
one.
