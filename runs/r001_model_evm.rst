r001: reference model on the first specification
================================================

The reference model (``model/molasse_model.py``) was run on the three
generated cases as the data path was first specified. It reproduced its own
expected streams bit for bit, but the EVM that it measured on a clean in-band
carrier was 73 to 128 %, and the guard-band and tracking cases gave a
decision amplitude of zero.

Two faults in the specification were the cause:

* The FFT window started at the useful part of each symbol and ignored the
  delay of the decimator and the filter. The bins showed a phase slope of
  -45.4 degrees a bin on every branch, which is -16.16 samples. The window now
  starts ``D = FILTER_TAPS / 2`` (16) samples later.
* The equalized points were ``C conj(G) >>> 15``, which left 2 to 6 bits at
  realistic levels. ``REPETITION.eq_shift`` now sets the shift.

A third, smaller effect was the filter's response beyond the 9-sample cyclic
prefix. The stopband edge was moved from 180 kHz to 250 kHz.

========================== =============== ===============
In-band EVM from symbol 6  Before          After
========================== =============== ===============
Branch 0                   73 %            5.23 %
Branch 1                   115 %           5.44 %
Branch 2                   108 %           5.22 %
Branch 3                   128 %           5.16 %
========================== =============== ===============

The remaining 5 % is the case's own noise and its unadapted leakage (4.5 to
5.1 % with a 400 kHz stopband edge) plus the filter's intersymbol
interference. The tracking case stays at 14 to 40 %, because it drives
leakage to its clamp limits and delays branch 2 by 2 samples on purpose.
