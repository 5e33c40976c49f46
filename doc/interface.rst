Dunlin-FEC interface
====================

This page lists every port of ``dunlin_fec`` and of its two hardened partitions,
``fec_slice`` and ``fec_seq``, with what you see on it. The behaviour behind the ports is
described in *Dunlin-FEC specification*. All ports are synchronous to ``clk`` and
sampled on its rising edge. Budgets count from the mean clock arrival at the port
registers.

Top level: dunlin_fec
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Budget (func)
     - Meaning
   * - clk
     - in
     - 1
     - north, centre
     - core_clk 941 ps, scan_clk 10 ns in shift
     - the only clock
   * - rst_n
     - in
     - 1
     - north
     - input 400 ps
     - synchronous reset, active low
   * - client_data
     - in
     - 512
     - north, each lane above its slice
     - input 400 ps
     - payload word, lane k on bits 32k to 32k + 31; a packet when client_cfg is high
   * - client_valid
     - in
     - 1
     - north
     - input 400 ps
     - the client offers a transfer
   * - client_sof
     - in
     - 1
     - north
     - input 400 ps
     - first payload word of a client frame
   * - client_cfg
     - in
     - 1
     - north
     - input 400 ps
     - the transfer is a configuration packet
   * - client_ready
     - out
     - 1
     - north
     - output 400 ps
     - a transfer is accepted in this cycle if client_valid is high
   * - coded_data
     - out
     - 512
     - south, east end
     - output 380 ps
     - coded word, lane k on bits 32k to 32k + 31
   * - coded_valid
     - out
     - 1
     - with coded_data
     - output 380 ps
     - low after reset until the first coded word, then high in every cycle
   * - coded_sof
     - out
     - 1
     - with coded_data
     - output 380 ps
     - first word of a coded frame
   * - coded_mode
     - out
     - 2
     - with coded_data
     - output 380 ps
     - mode of the coded frame (0 SC, 1 CI, 2 OF)
   * - pass_in
     - in
     - 520
     - south, west part
     - input 470 ps
     - foreign bus from the receive decoder
   * - pass_out
     - out
     - 520
     - north, above pass_in
     - output 470 ps
     - pass_in delayed by exactly two cycles
   * - status_sync
     - out
     - 1
     - west
     - output 400 ps
     - the client input is aligned to the coded frames
   * - status_underflow
     - out
     - 1
     - west
     - output 400 ps
     - sticky: a payload slot found the FIFO empty while in sync
   * - status_sof_error
     - out
     - 1
     - west
     - output 400 ps
     - sticky: a client_sof word was missing at payload slot 0 or came in another slot
   * - status_cfg_error
     - out
     - 1
     - west
     - output 400 ps
     - sticky: a packet was rejected for its mode or its frame number
   * - status_cfg_overrun
     - out
     - 1
     - west
     - output 400 ps
     - sticky: a packet was rejected because a change was pending
   * - status_pending
     - out
     - 1
     - west
     - output 400 ps
     - a mode change is pending
   * - status_frame
     - out
     - 16
     - west
     - output 400 ps
     - number of the next client frame to be taken
   * - scan_en
     - in
     - 1
     - west
     - static; 0 in func, 1 in shift
     - scan shift enable, also the clock gates' test enable
   * - scan_in
     - in
     - 8
     - west
     - input 2 ns of scan_clk in shift
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - west
     - output 2 ns of scan_clk in shift
     - scan chain outputs

The sticky status bits are cleared only by reset. The status outputs change in the cycles
below, where T is the cycle in which the slot is in the sequencer's slot register
(*Dunlin-FEC specification*, Slot timing) and c is the cycle in which the packet is
accepted.

.. list-table:: Status timing
   :header-rows: 1

   * - Output
     - Changes in cycle
   * - ``status_underflow``, ``status_sof_error``
     - T + 2 of the slot that finds the fault
   * - ``status_sync``
     - T + 3 of the slot that takes the ``client_sof`` word or finds the fault
   * - ``status_frame``
     - T + 6 of the slot 0 that takes a ``client_sof`` word
   * - ``status_cfg_error``, ``status_cfg_overrun``, ``status_pending`` rising
     - c + 6 (the packet is judged in c + 3)
   * - ``status_pending`` falling
     - T + 2 of slot 0 of the first frame in the new mode

In the functional mode ``scan_in`` and ``scan_out`` are timed against ``core_clk`` at
400 ps.

Partition: fec_slice
--------------------

Four copies, S0 to S3, one for each group of four lanes. Every port except ``clk`` and
``scan_en`` is registered inside the slice, with one exception: ``check_chunk[0]``,
``[32]``, ``[64]`` and ``[96]`` are the lowest bit of each lane's check chunk, which is a
fixed zero in every mode (*Dunlin-FEC specification*, Codeword), so synthesis ties them
low. ``row_*``, ``mem_*`` and ``cross_*`` are on the north edge and ``check_*`` on the
south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n, scan_en
     - in
     - 1 each
     - clock, reset from the top's stage-2 register, scan enable
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan chains
   * - row_data
     - in
     - 128
     - payload chunks of the slice's four lanes for the slot (zero in check slots)
   * - row_valid
     - in
     - 1
     - a slot is in progress
   * - row_first, row_last
     - in
     - 1 each
     - t = 0, t = C - 1
   * - row_parity
     - in
     - 1
     - e
   * - row_mode
     - in
     - 2
     - mode of the slot's frame
   * - row_addr
     - in
     - 8
     - mC + t, the address of the slot's word
   * - row_pair
     - in
     - 1
     - pair of the slot's frame
   * - mem_rd_en
     - in
     - 1
     - read a word
   * - mem_rd_bank
     - in
     - 2
     - bank to read (pair in bit 1, e in bit 0)
   * - mem_rd_addr
     - in
     - 8
     - address to read
   * - mem_word
     - out
     - 128
     - the word read, four cycles after mem_rd_* were sampled
   * - cross_chunk
     - in
     - 128
     - cross chunks of the four lanes for the slot
   * - check_chunk
     - out
     - 128
     - check chunks of the four lanes, two cycles after the check slot was sampled on
       row_*

Timing inside the slice, counted from the cycle in which a port register first holds
the slot: ``cross_chunk`` for a slot is sampled in the same cycle as its ``row_*``; the
read for ``mem_rd_*`` sampled in cycle x is presented to the SRAM in cycle x + 1, and
``mem_word`` holds the word in cycle x + 4.

Partition: fec_seq
------------------

One copy at the north end of the central column. Every port except ``clk`` and
``scan_en`` is registered inside the sequencer. ``mem_word`` and ``cross_chunk`` are spread
over its whole west and east edges, slices 0 and 1 on the west edge and slices 2 and 3 on
the east edge. ``cfg_*``, ``slot_*``, ``mem_rd_*`` and the remaining ports are on its north
edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n, scan_en
     - in
     - 1 each
     - clock, reset from the top's stage-2 register, scan enable
   * - scan_in, scan_out
     - in, out
     - 8 each
     - scan chains
   * - cfg_packet
     - in
     - 1
     - a configuration packet
   * - cfg_mode
     - in
     - 2
     - the packet's mode
   * - cfg_frame
     - in
     - 16
     - the packet's client frame number
   * - cfg_taken
     - in
     - 1
     - payload slot 0 took a client_sof word
   * - slot_valid
     - out
     - 1
     - a slot is in progress
   * - slot_sof
     - out
     - 1
     - slot 0 of a frame
   * - slot_first, slot_last
     - out
     - 1 each
     - t = 0, t = C - 1
   * - slot_parity
     - out
     - 1
     - e
   * - slot_mode
     - out
     - 2
     - mode of the frame
   * - slot_closing
     - out
     - 1
     - the frame is a closing frame
   * - slot_addr
     - out
     - 8
     - mC + t
   * - slot_pair
     - out
     - 1
     - pair of the frame
   * - slot_pending
     - out
     - 1
     - a mode change is pending
   * - slot_cfg_error
     - out
     - 1
     - one-cycle pulse: a packet was rejected for its mode or frame number
   * - slot_cfg_overrun
     - out
     - 1
     - one-cycle pulse: a packet was rejected because a change was pending
   * - slot_frame
     - out
     - 16
     - number of the next client frame to be taken
   * - mem_rd_en, mem_rd_bank, mem_rd_addr
     - out
     - 1, 2, 8
     - the read broadcast to all four slices, seven cycles before its slot
   * - mem_word
     - in
     - 512
     - the words read, slice s on bits 128s to 128s + 127
   * - cross_chunk
     - out
     - 512
     - cross chunks, slice s on bits 128s to 128s + 127, two cycles after the slot

The top connects the sequencer's ``slot_*`` to its slot input register, and drives
``cfg_packet`` and ``cfg_taken`` from one register stage, so that the controller sees
packets and taken frames in client stream order. When both reach it in the same cycle,
the taken frame is counted first.

Partition budgets
~~~~~~~~~~~~~~~~~

Every path between two partitions runs from a port register in one to a port register in
the other in one cycle. Of the 941 ps period, 28 ps are setup uncertainty. Each
partition is given 213 ps from its clock to an output pin and from an input pin to its
register's setup, so that the top has 487 ps for the wire between them (up to about
350 um of buffered M6 or M7). The partitions' SDC therefore sets an input delay and an
output delay of 700 ps on every port but ``clk`` and ``scan_en``.

For hold, every partition output comes straight from a scan flip-flop, whose clock to
output at the fast corner is at least 28 ps after the 5% early derate. Each partition
therefore guarantees that an output holds its value for 20 ps after the mean clock
arrival (an output minimum delay of -20 ps), and each input counts on that 20 ps (an
input minimum delay of 20 ps). Without this, every one of the about 280 inputs of a slice
needs some 30 ps of hold buffers in the slice's narrow north band. The flat timing of the
routed hierarchy checks the two sides together. The shift mode keeps the same port
delays, which the 10 ns ``scan_clk`` meets easily.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a read and a payload write on one bank in one cycle
     - never happen: R + d is odd, so they fall in different banks
   * - a check write and a payload write or read on one bank
     - the check word waits in its register for the first cycle with its bank idle
   * - a payload write and a check write in one cycle
     - both proceed, in different banks
   * - two check words ready for one bank
     - cannot happen: each parity has its own bank and register
   * - a packet and a pending change
     - the packet is rejected, status_cfg_overrun is set, the change is kept
   * - a packet and a frame boundary
     - the packet's frame number is judged against the client frames taken before it
       reaches the controller; the next commit point decides the closing frame
   * - a packet and a taken frame in the same controller cycle
     - the taken frame is counted first
   * - FIFO full
     - client_ready is low; no word is lost
   * - FIFO empty in a payload slot in sync
     - zero payload, status_underflow set, hunting for the rest of the frame
   * - FIFO empty while hunting or in a closing frame
     - zero payload, no flag
   * - client_sof in a payload slot other than slot 0
     - word left in the FIFO, zero payload, status_sof_error, hunting
   * - reset and a transfer
     - client_ready is low from the second cycle after rst_n is first sampled low and
       rises in the fourth cycle after rst_n is first sampled high; words accepted earlier
       are discarded
   * - client_cfg together with client_sof
     - a packet; client_sof is ignored
