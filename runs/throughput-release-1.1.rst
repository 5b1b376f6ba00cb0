Throughput at every segment length
==================================

Release 1.0 was measured at one word a cycle only with eight-word segments,
at an AXI read latency of 12 cycles. The sweep run (``+test=sweep``) drives
all four links both ways at every segment length from 8 to 31 words with a
read latency of 16 cycles, and prints the least rate of every pattern; the
bounds run (``+test=bounds``) prints the buffer turnover and the merge limit.
The patterns and their classes are given in the testbench plan, Throughput
runs.

On the RTL of release 1.0 (commit efe09d5, which has the RTL of 0cc5d3d):

::

   tx_4kb k=1,2,4: 1.000 1.000 1.000 0.998 1.000 0.973 0.948 0.916 0.942 0.810 0.811 0.753
                   0.765 0.722 0.720 0.684 0.760 0.701 0.682 0.652 0.663 0.656 0.650 0.596
   rx k=2,4:       1.000 0.833 0.916 0.857 1.000 0.875 0.937 0.888 1.000 0.900 0.950 0.909
                   1.000 0.916 0.958 0.923 1.000 0.928 0.964 0.933 1.000 0.937 0.968 0.941
   FIGURE sweep_words_per_cycle 0.596

Transmit fell from 16 words on, because a header waited for every beat of
its segment and the nine payload slots then held one segment and too little
of the next to hide 16 cycles of read latency. Receive with two or four
interleaved connections followed the W channel's beat count exactly (0.833 at
nine words), because the drain wrote a partial beat at every change of
connection.

Two changes closed both:

- ``link_tx`` sends a data header with the beat of its segment's first word
  (cut-through), limits a request to two beats while another link reads, and
  lets the next entry's reads start while the last segment of the entry
  ahead is still cut (commit 6c7a744). Nine slots are kept; in a trial at
  the same latency, eight gave 0.994 and seven 0.92 at some lengths.
- ``rx_drain`` holds the trailing partial beat of up to four connections a
  link and completes it with the connection's next segment (commit 4694f50).

On the RTL of release 1.1 (commit 6ea68a1), each of the 180 patterns of the
figure and the 24 with no margin reads 1.000, and each of the 12 patterns
above a read master bound is within 0.005 of it:

::

   sweep tx_sends 9  4    1 0.833 1.200 bound
   sweep tx_sends 13 4    1 0.872 1.143 bound
   sweep tx_sends 17 4    1 0.895 1.111 bound
   sweep tx_sends 25 4    1 0.926 1.077 bound
   sweep tx_sends 31 4    1 1.000 1.000 no margin
   sweep tx_sends 31 4    2 1.000 1.000 no margin
   FIGURE sweep_words_per_cycle 1.000

.. list-table:: Bench figures before and after
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL
     - Release 1.1 RTL
   * - sweep, least over the figure's patterns
     - 0.596 (transmit, 31 words, 4 KB sends)
     - 1.000
   * - receive, nine words, two or four connections
     - 0.833
     - 1.000
   * - buffer turnover, 31-word segments, 4 KB buffers
     - 0.726 (T_return about 197 cycles)
     - 0.805 (T_buf 529, T_return 128 cycles)
   * - eight connections a link, nine words
     - not run (five: 0.833)
     - 0.937, bound 0.952 with four merged
   * - workload, eight-word segments
     - 1.000
     - 1.000
   * - latency, entry to first segment word
     - 6 cycles
     - 5 cycles

The turnover and the merge limit are outside the goal. A connection holds one
open buffer, so the peer waits for the credit of the next post; the
specification names a queued next buffer as the fix and does not take it in
this release. Eight interleaved connections on a link exceed the four hold
entries, so four of them write a partial beat at each change of connection.

The mutant check on the new RTL left two drain mutants alive, both of which
only slowed the drain: the sweep now fails below one word a cycle in a
pattern of the figure, and the bounds run below the no-merge rate, and each
mutant then fails (0.986 and 0.809). The transmit side's mutant on the
spacing of credit-only segments survives as in release 1.0, since the
interface leaves that spacing free.
