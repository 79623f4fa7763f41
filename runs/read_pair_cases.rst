Reads on two channels, sustained
================================

``make read-pair-cases`` and ``make read-pair-cases NUM_CHANNELS=32`` at
commit 4efc92d, release 2.1's RTL. Each case is one ``read_pair`` run of
four-line read bursts alternating between channels 0 and 8 as XOFF allows,
credits at once, ``ilk_tx_xoff`` at 0 and S2M packed for up to 30 GB/s,
measured over lines 1,200 to 6,000 (about 12,000 root cycles). R is the
round trip of *Interface*, section "RX flow control", as the bench's link
layer serves it. PASS and FAIL are against the stated 28.8 GB/s. The
output of both runs, unedited apart from the build lines:

.. code-block:: text

   16 channels, device latency  20 to  20, seed 1: 30.00 GB/s, round trip 76.8 on average and at most 78 root cycles, PASS
   16 channels, device latency  60 to  60, seed 1: 30.00 GB/s, round trip 76.8 on average and at most 78 root cycles, PASS
   16 channels, device latency  64 to  64, seed 1: 30.00 GB/s, round trip 76.8 on average and at most 78 root cycles, PASS
   16 channels, device latency  68 to  68, seed 1: 30.00 GB/s, round trip 76.8 on average and at most 78 root cycles, PASS
   16 channels, device latency  72 to  72, seed 1: 30.00 GB/s, round trip 76.8 on average and at most 78 root cycles, PASS
   16 channels, device latency  76 to  76, seed 1: 29.39 GB/s, round trip 78.8 on average and at most 80 root cycles, PASS
   16 channels, device latency  80 to  80, seed 1: 28.24 GB/s, round trip 82.6 on average and at most 84 root cycles, FAIL
   16 channels, device latency  84 to  84, seed 1: 27.17 GB/s, round trip 86.3 on average and at most 88 root cycles, FAIL
   16 channels, device latency 160 to 160, seed 1: 16.36 GB/s, round trip 162.0 on average and at most 162 root cycles, FAIL
   16 channels, device latency  16 to  60, seed 1: 28.80 GB/s, round trip 46.4 on average and at most 80 root cycles, PASS
   16 channels, device latency  16 to  60, seed 2: 28.79 GB/s, round trip 46.2 on average and at most 78 root cycles, FAIL
   16 channels, device latency  16 to  60, seed 3: 28.80 GB/s, round trip 45.9 on average and at most 78 root cycles, PASS
   16 channels, device latency  16 to  60, seed 4: 28.81 GB/s, round trip 45.9 on average and at most 76 root cycles, PASS
   16 channels, device latency  20 to  60, seed 1: 28.82 GB/s, round trip 47.7 on average and at most 78 root cycles, PASS
   16 channels, device latency  20 to  60, seed 2: 28.80 GB/s, round trip 47.8 on average and at most 80 root cycles, PASS
   16 channels, device latency  20 to  60, seed 3: 28.80 GB/s, round trip 47.4 on average and at most 78 root cycles, PASS
   16 channels, device latency  20 to  60, seed 4: 28.80 GB/s, round trip 47.7 on average and at most 80 root cycles, PASS
   32 channels, device latency  20 to  20, seed 1: 30.00 GB/s, round trip 67.2 on average and at most 68 root cycles, PASS
   32 channels, device latency  60 to  60, seed 1: 30.00 GB/s, round trip 67.2 on average and at most 68 root cycles, PASS
   32 channels, device latency  64 to  64, seed 1: 29.89 GB/s, round trip 67.5 on average and at most 68 root cycles, PASS
   32 channels, device latency  68 to  68, seed 1: 28.80 GB/s, round trip 70.5 on average and at most 72 root cycles, PASS
   32 channels, device latency  72 to  72, seed 1: 27.69 GB/s, round trip 74.1 on average and at most 76 root cycles, FAIL
   32 channels, device latency  76 to  76, seed 1: 26.56 GB/s, round trip 78.0 on average and at most 78 root cycles, FAIL
   32 channels, device latency  80 to  80, seed 1: 25.46 GB/s, round trip 82.0 on average and at most 82 root cycles, FAIL
   32 channels, device latency  84 to  84, seed 1: 24.47 GB/s, round trip 86.0 on average and at most 86 root cycles, FAIL
   32 channels, device latency 160 to 160, seed 1: 14.74 GB/s, round trip 162.0 on average and at most 162 root cycles, FAIL
   32 channels, device latency  16 to  60, seed 1: 28.69 GB/s, round trip 45.7 on average and at most 78 root cycles, FAIL
   32 channels, device latency  16 to  60, seed 2: 28.69 GB/s, round trip 46.6 on average and at most 82 root cycles, FAIL
   32 channels, device latency  16 to  60, seed 3: 28.63 GB/s, round trip 45.7 on average and at most 80 root cycles, FAIL
   32 channels, device latency  16 to  60, seed 4: 28.75 GB/s, round trip 46.0 on average and at most 88 root cycles, FAIL
   32 channels, device latency  20 to  60, seed 1: 28.60 GB/s, round trip 47.9 on average and at most 78 root cycles, FAIL
   32 channels, device latency  20 to  60, seed 2: 28.94 GB/s, round trip 48.1 on average and at most 78 root cycles, PASS
   32 channels, device latency  20 to  60, seed 3: 28.68 GB/s, round trip 47.4 on average and at most 76 root cycles, FAIL
   32 channels, device latency  20 to  60, seed 4: 28.72 GB/s, round trip 47.7 on average and at most 78 root cycles, FAIL

What the cases show:

* With the same device latency for every line, the rate falls once R + 20
  exceeds the tags of two channels over 0.4 lines a root cycle: R up to 80
  root cycles at 16 channels (20 tags a channel) and 70 at 32 (18 tags, two
  of them reserved instead of four). Below that the link's 30 GB/s binds,
  and lines waiting in the link layer lengthen R.
* With the device latency random over 16 or 20 to 60 root cycles, the rate
  is about the stated figure at 16 channels (seed 2 of 16 to 60 gives
  28.79) and 0.05 to 0.2 GB/s below it at 32 on seven of eight cases.
* A probe of the bridge's shared-tag count per channel, not kept, found a
  channel at its cap of 16 shared tags in none of the window's root cycles
  at 16 channels and in 14 and 140 of about 12,000 at 32 channels (seeds 1
  and 2 of 20 to 60), against 1,500 and 1,720 of the fixed 20 and 80 cases
  at 16 channels. A second probe, not kept, found channel 0's MemRds 4, 6
  or 8 root cycles apart in the case of 20 to 60, seed 1, at 16 channels,
  and 4 or 6 apart in the fixed 20 and 80 cases.
* A third probe, not kept, classified each half cycle of the window in
  which the packer sent no MemRd by the state of channels 0 and 8. In the
  random cases (20 to 60 seed 1, 16 to 60 seeds 2 and 3, at both channel
  counts) these were 1,199 to 1,240 of about 6,000 half cycles. In each, one channel was
  masked after its own MemRd, and the other had no read candidate or no
  tag. It had no candidate in all but a few: in 896 to 1,051 its candidate reached the packer
  one half cycle after the write combiner's state allowed it, and in 144
  to 297 its line address was still being loaded from the address macro.
  It waited for a tag in 41 to 56 of them at 32 channels and in at most
  one at 16 channels. In the fixed cases above the
  tag bound the waits for a tag lead (720 of 1,320 idle half cycles at 16
  channels with 80 root cycles, 1,386 of 1,986 at 32). With R varying, the
  rate of two channels is therefore set by how soon the write combiner
  presents a channel's next read, not by the tags. The design was not
  changed; the stated throughput, round robin over all channels, is met.
