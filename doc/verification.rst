Dunlin-FEC verification
=======================

The top-level testbench ``tb/dunlin_fec_tb.sv`` drives one ``dunlin_fec`` through its
ports and judges every output cycle against *Dunlin-FEC specification* and *Dunlin-FEC
interface*. It does not look inside the design. Each run ends with ``BENCH PASS`` or
``BENCH FAIL``, and every error line gives the cycle, the frame and the expected and
actual values.

Running the bench
-----------------

The sign-off tool builds the bench with Verilator and runs it once for each run listed
in ``design.json``:

.. code-block:: sh

   signoff run signoff/dunlin_fec.toml --only bench

You can also build it yourself with ``verilator --binary --timing`` and start it from the
repository root with ``+test=NAME`` and ``+period_ns=0.941``. The backpressure run also
takes ``+seed=N``. The bench stops itself with an error if a run is still busy after
60,000 cycles.

Checks in every run
-------------------

The bench drives random ``pass_in`` in every cycle and expects it on ``pass_out`` two
cycles later. It also drives random data, ``client_sof`` and ``client_cfg`` while
``client_valid`` is low, which the block must ignore.

``coded_valid`` must rise together with ``coded_sof`` and then stay high until the next
reset. While it is low, ``coded_data``, ``coded_sof`` and ``coded_mode`` must be zero.
The bench cuts the coded stream into frames at ``coded_sof`` and checks that each frame
has the length of its mode and one mode throughout.

The syndrome checker rebuilds the rows of each coded frame from the slot order and forms
every row codeword from the previous coded frame and the row itself. It divides the
codeword by g(x) with its own GF(2) arithmetic and expects a zero remainder and zero
fixed bits in the check chunk. The previous frame is taken as all zero for the first
frame after reset and for the first frame of a new mode. At start-up the bench also
checks that each g(x) in the specification is the product of its minimal polynomials.

The payload-order check keeps every client word that was accepted and matches the
payload slots of each coded frame against it. A coded frame either carries no client
frame, or it carries the next client frame from its first word on, in order. Zero fill
is accepted only where the specification allows it, and words are skipped only where
the specification discards them. Every client frame that was sent must be carried by
the end of the run, and no word accepted during reset may appear.

The bench keeps its own copy of the packet outcome table and of the frame sequence. It
predicts which frames are closing frames and the mode of every frame, and it checks
``status_pending``, ``status_sync`` and ``status_frame`` in the middle of each frame.

Timing rules and margins
~~~~~~~~~~~~~~~~~~~~~~~~

The specification fixes some delays and leaves others as "a few cycles". The bench uses
these rules:

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - Earliest cycle a word accepted in cycle a can be on ``coded_data``
     - a + 8, with a tolerance of 2 cycles
   * - Cycle in which a payload slot seen on ``coded_data`` in cycle x took the FIFO head
     - x - 6
   * - Word counted as present in the FIFO for a slot taking the head in cycle x
     - accepted in cycle x - 4 or earlier; accepted after x means absent
   * - Change of a sticky status bit, ``status_sync`` or ``status_frame`` after the
       FIFO take or packet that causes it
     - at most 24 cycles
   * - ``client_ready`` low after ``rst_n`` is first sampled low in cycle A, for a reset
       of L cycles
     - cycles A + 2 to A + L + 3
   * - ``coded_valid`` low during the same reset
     - cycles A + 4 to A + L + 3
   * - Status bits cleared
     - by cycle A + L + 4

A zero payload word where the word arrived within the tolerance is accepted as an
underflow, but it is then not required to set ``status_underflow``.

Vectors
-------

The vector runs read ``tests/cases/NAME_stim.hex``, ``NAME_coded.hex`` and
``NAME_len.hex``, written by the reference model's case generator. The bench sends the
stimulus with ``client_valid`` high and compares every coded word from the coded frame
that carries client frame 0. A missing or short file fails the run.

Throughput figure
-----------------

The workload run prints ``FIGURE coded_bits_per_cycle``. It counts the coded bits of the
coded frames that carry client frames 1 onwards and divides them by the cycles from the
start of the frame that carries client frame 1 to the end of the last one. With frames
back to back the figure is 512.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - workload
     - 14 SC client frames with ``client_valid`` always high, compared word by word with
       the vectors; the throughput figure
   * - steady_ci
     - a change to CI before client frame 0, then steady CI traffic, against the vectors
   * - steady_of
     - the same for OF
   * - mode_pairs
     - the six ordered mode changes SC, CI, OF, SC, OF, CI, SC, each with its closing
       frame, against the vectors
   * - packets
     - the packet outcome table, each case after its own reset: a change followed by a
       second packet in the next cycle (overrun, first change kept); a packet equal to
       the current mode; a packet after the last word of client frame 1 naming frame 2
       (too near); mode 3 sent with ``client_sof``; a past frame number; four packets in
       a row in a run of payload slots (no zero payload word); five packets of mixed
       outcomes in a row (underflow in client frame 1, both packet flags, one change)
   * - underflow
     - the client stops for 40 cycles inside client frame 1, then sends the rest of it;
       zero fill to the end of the coded frame, ``status_underflow``, hunting and the next
       client frame at the start of a coded frame; a client frame that arrives after
       payload slot 0
   * - sof_error
     - stray words before client frame 0; a client frame one word short and, after a
       reset, one word long; zero fill, ``status_sof_error`` and realignment
   * - reset_mid
     - a two-cycle reset in mid-traffic and one in a closing frame, with transfers
       offered in the first and last cycles of reset and the cycle after; the
       ``client_ready`` and ``coded_valid`` windows, discarded words, status cleared,
       the pending change dropped and clean traffic afterwards
   * - reset_idle
     - two-cycle resets with no traffic; no unknown output, zero coded frames in SC,
       ``coded_valid`` rising the same number of cycles after each reset
   * - backpressure
     - random one-cycle gaps in ``client_valid`` (3% to 8% from ``+seed``) and now and
       then a pause of 8 to 40 cycles, SC then OF, with no vectors
