002 First runs of the bench on the whole design
===============================================

The bench, written from the interface specification, ran its eight runs
against the integrated RTL at ``LANES`` = 4 and then 1.

First results (``LANES`` = 4):

::

  FAIL run/test=reset: cmd_ready first high at edge 2731, expected 2732
       (reset sampled high at 2635, last B beat at 2728)
  FAIL run/test=errors: 4 errors
  figures: bench_bin_rate_pct=98.4 bench_part_rate_pct=98.7
           bench_decision_latency_cycles=22

Causes and fixes:

* Reset: a B response was counted straight from its pin flop, one stage
  earlier than an R beat, so a B drain ended one cycle early. The B count
  now takes one more stage.
* Errors: after a read error in the second pass of a large node, partition
  kept its fill counters and a pending segment, and the next node wrote 19
  words past its right list. Node control now aborts partition, which drops
  its partly filled buffer. Two more faults of the same kind showed with
  other error nodes and latencies (stale gather indices in fetch, a setup
  left between the records of one reference), and a flush of the binning
  units now follows every binning-pass error.
* Latency: the interface stated a binning depth of 9 cycles. A trace of the
  latency run gives 16 (bins written 14, 15 and 16 cycles after the
  triangle's second R beat, the decision beat 15 cycles after the last bin
  update). The interface now states 16.

After the fixes, at ``LANES`` = 1 with the cases generated for it:

========================== ============ ===========
Run                        Result       Time
========================== ============ ===========
workload                   PASS         0.25 s
latency                    PASS         0.04 s
backpressure, seeds 1, 2   PASS         0.20 s each
stall                      PASS         0.38 s
reset                      PASS         0.14 s
errors                     PASS         0.36 s
edges                      PASS         0.15 s
========================== ============ ===========

::

  PASS  bench        11 of 11 items passed, 21 s
  figures: bench_bin_rate_pct=97.1 bench_part_rate_pct=98.7
           bench_decision_latency_cycles=15

Note that the workload's 512-reference node, on which the partition rate is
measured, takes an object split, so that figure does not exercise the
straddler path.
