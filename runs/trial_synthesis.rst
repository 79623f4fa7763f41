Trial synthesis and placement (trial-32, trial-16)
==================================================

The first full RTL was synthesized at the slow corner with RVT, LVT and
SLVT cells and placed through global placement at both channel counts that
the plan allows. Clocks were ideal, with OCV, uncertainty, scan flops and
the clock gates in.

.. list-table::
   :header-rows: 1

   * - NUM_CHANNELS
     - Synthesized cells (flops)
     - Placed cells
     - SLVT share
     - Core (um)
     - clk_root WNS (ps)
     - clk_half WNS (ps)
     - clk_qtr WNS (ps)
   * - 32
     - 81,505 (15,805)
     - 91,217
     - 5.9%
     - 171.990 x 258.120
     - -19.8
     - -42.1
     - met
   * - 16
     - 66,794 (13,353)
     - 74,897
     - 5.6%
     - 164.538 x 246.780
     - +8.9
     - +56.7
     - +401

The worst paths at 32 channels were inside the write combiner: the
one-hot tail select that loads the per-channel read address
(``u_wcomb.tail_hot`` to ``u_wcomb.rd_line_addr``) and the per-channel
reduction of the next-write state that the packer registers as its write
candidates (``u_wcomb.next_wr_hot`` to ``u_packer.wr_cand_q``), a root to
half crossing of 12 gate levels. At 16 channels both shorten and every
clock is met. The worst path there runs from the ring free counts to the
RX XOFF register.

Decision. NUM_CHANNELS is 16, the channel count nearest the 48,000-cell
estimate. The design is still about 56% over that estimate at 74,897 placed
cells. The bulk is in the write combiner (per-channel write and read
address registers and the per-entry address hash for the same-line write
hold) and in the packer's data staging. Nothing was cut or added to move
the count. The locked ceiling of 96,000 cells holds.

Not checked in these runs: hold, routing, the clock tree and the real
clock latencies.
