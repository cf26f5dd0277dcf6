.. ==========================================================================
.. promise_model.rst   Single-burst promises in the reference model
.. ==========================================================================

==========================================
Single-burst promises in the model, PM1
==========================================

1 Draws
=======

Run PM1 drew 1,651,000 clean single bursts through the reference model
with ``model/lahr_promise.py``, one line of ``model/lahr_promise_runs.txt``
a run (``make promise``, 12 processes, about 40 minutes beside other
work). Each burst has random data and start phase, timing uniform over
offsets 0 to 95, random branch phases, each branch's amplitude
log-uniform over the range below, and a frequency drawn uniformly over
the band with a random sign. Without noise the amplitudes cover 500 to
16,000 LSB within the specification's range for the ``SHIFT`` (sections 8
and 9). With 30 dB of signal to noise over the weaker branch they cover the
whole range of section 9.

``timing`` runs the search of section 7 and steps 1 and 2 of section 8 in
the estimator's own integer arithmetic. ``depth`` runs the model's whole
chain of one estimate, one subtract pass and the rescan. It gives the
cancellation depth of section 9 at the head's offset and bin, and the
burst's energy as drawn against what the regenerated burst leaves of it
(the cancellation of section 8). A head more than two offsets from the
burst is counted apart, as a sidelobe head when it lies 31 to 33 offsets
away and as another head otherwise, and is left out of the other columns.

2 Results
=========

The table below gives each run's sidelobe and other heads, the first
records more than 1 T/16 off and the worst, and the least depth and
energy cancellation in dB.

======  =====  ========= ========== ======  =======  =====  =====  ======  ======  ======  ======  ======
Run     SHIFT  Hz        LSB        Noise     Draws   Side  Other     > 1   Worst   Depth  Energy   Dibit
======  =====  ========= ========== ======  =======  =====  =====  ======  ======  ======  ======  ======
timing      6  0-600     500-5376   none     200000      7      0       1   1.008       -       -       -
timing      6  600-1000  500-5376   none     200000     63      2     512   1.159       -       -       -
timing      6  1000-1000 500-5376   none      50000     42      2      41   1.059       -       -       -
timing      6  0-1000    500-5376   none     400000     57      0     426   1.139       -       -       -
timing      6  0-500     500-5376   none     200000      6      0       0   0.908       -       -       -
timing      3  0-600     500-672    none      50000      1      0       0   0.941       -       -       -
timing      3  600-1000  500-672    none      50000     13      0     135   1.127       -       -       -
timing      4  0-600     500-1344   none      50000      1      0       0   0.942       -       -       -
timing      4  600-1000  500-1344   none      50000     16      0     121   1.168       -       -       -
timing      5  0-600     500-2688   none      50000      3      0       0   0.949       -       -       -
timing      5  600-1000  500-2688   none      50000      9      1     128   1.129       -       -       -
timing      7  0-600     512-10752  none      50000      1      0       0   0.954       -       -       -
timing      7  600-1000  512-10752  none      50000     10      0     122   1.147       -       -       -
timing      8  0-600     1024-16000 none      50000      4      0       0   0.939       -       -       -
timing      8  600-1000  1024-16000 none      50000     14      0     124   1.129       -       -       -
depth       6  600-1000  500-5376   none      20000      8      0      48   1.101   20.63   15.56       0
depth       6  1000-1000 500-5376   none      10000      9      0       9   1.038   20.40   14.97       0
depth       6  0-600     500-5376   none      10000      0      0       0   0.925   20.06   17.83       0
depth       3  600-1000  500-672    none       5000      2      0       8   1.072   24.28   15.74       0
depth       4  600-1000  500-1344   none       5000      1      0       9   1.062   24.53   16.28       0
depth       5  600-1000  500-2688   none       5000      2      0      19   1.104   24.26   15.38       0
depth       7  600-1000  512-10752  none       5000      3      0      11   1.059   14.88   15.59       0
depth       8  600-1000  1024-16000 none       5000      1      0      14   1.079   16.11   15.74       0
depth       0  0-600     8-84       30 dB      2000      0      0       1   1.083   21.72   16.55       0
depth       0  600-1000  8-84       30 dB      2000      0      0       8   1.134   21.56   14.82       0
depth       1  0-600     8-168      30 dB      2000      0      0       0   0.881   20.35   16.25       0
depth       1  600-1000  8-168      30 dB      2000      0      0       7   1.171   20.39   15.64       0
depth       2  0-600     16-336     30 dB      2000      0      0       0   0.973   19.29   17.41       0
depth       2  600-1000  16-336     30 dB      2000      1      0      10   1.057   20.26   14.19       0
depth       3  0-600     32-672     30 dB      2000      0      0       0   0.916   18.20   17.85       0
depth       3  600-1000  32-672     30 dB      2000      0      0       8   1.076   18.37   15.54       0
depth       4  0-600     64-1344    30 dB      2000      1      0       0   0.953   19.98   18.62       0
depth       4  600-1000  64-1344    30 dB      2000      1      0       5   1.099   17.60   15.50       0
depth       5  0-600     128-2688   30 dB      2000      0      0       0   0.887   19.11   17.84       0
depth       5  600-1000  128-2688   30 dB      2000      0      0       7   1.076   18.84   14.07       0
depth       6  0-600     256-5376   30 dB      2000      0      0       0   0.886   19.64   18.22       0
depth       6  600-1000  256-5376   30 dB      2000      0      0       9   1.099   18.61   15.40       0
depth       7  0-600     512-10752  30 dB      2000      0      0       0   0.876   20.07   17.62       0
depth       7  600-1000  512-10752  30 dB      2000      0      0       7   1.110   17.05   15.86       0
depth       8  0-600     1024-16000 30 dB      2000      0      0       0   0.874   20.70   17.48       0
depth       8  600-1000  1024-16000 30 dB      2000      0      0       4   1.028   19.28   16.05       0
======  =====  ========= ========== ======  =======  =====  =====  ======  ======  ======  ======  ======

Each run also reports its worst timing error and least depth for every
100 Hz band. Split at 500 Hz, the bands give the figures below, which the
specification quotes (sections 8 and 9).

============================================  ==============  ==================
Figure                                        Within 500 Hz   500 to 1,000 Hz
============================================  ==============  ==================
Worst ``tau`` error, no noise                 0.92 T/16       1.17 T/16
Least energy cancellation, no noise           18.4 dB         14.97 dB
Least depth, with and without noise           19.2 dB         14.9 dB
Dibit errors                                  0               0
============================================  ==============  ==================

The timing error crosses 1 T/16 just below 600 Hz: 1.008 T/16 at 599 Hz
in the run at 0 to 600 Hz, and 0.998 T/16 in the 500 Hz band of the run
at 0 to 1,000 Hz. The specification therefore sets its 1 T/16 and 15 dB
promise at 500 Hz, and 1.25 T/16 and 14 dB from 500 to 1,000 Hz. The
least depth of 14.9 dB above 500 Hz was a burst of 574 and 636 LSB at
``SHIFT`` 7 and -623 Hz without noise.

3 Heads away from the burst
===========================

The sidelobe heads lie 32 offsets before or after the burst, where the
last seven training symbols stand over the first seven (specification,
section 2). At ``SHIFT`` 6 they came once in 7,000 bursts within 1,000 Hz,
once in 1,190 at 1,000 Hz and once in 33,000 within 500 Hz. Five other
heads, all above 600 Hz, lay 64 to 72 offsets away. Two at 1,000 Hz were
examined. In one, data symbols 62 to 76 repeat 13 of the training
sequence's 14 steps. In the other, the burst's own metric in its bin was
within 2% of a data stretch's metric in the opposite bin.

4 Checks and limits
===================

The run's fast waveform is checked against the model's own burst synthesis
on the first three bursts of every run, and the run stops when they
differ by more than 1e-6 of the amplitude. A pulse stretched by 0.1% made
it stop ("fast waveform differs from the model's"). Run 13 was repeated
with the committed script and gave the same lines.

The figures are the model's. No RTL run was made on these draws. The
bench holds the RTL's fine timing to the rounding of exact metrics (the
timing case) and its head to the model's within the correlator's 1%
tolerance. The RTL's frequency and gain come from its own reading of the
7-bit scaling, which the model brackets, so its cancellation can differ
from the model's by a fraction of a dB. The 14 dB bound stands about
0.9 dB under the model's least.
