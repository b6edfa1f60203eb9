=====================
Tracking performance
=====================

The tracker's estimates are bit-exact with the fixed-point model in
``model/``, so its tracking performance can be measured on the model alone.
``model/track_demo.py`` builds probe frames of synthetic rotating and growing
modes with white probe noise, runs them through the model of the whole
tracker (ring, projection, engine and output formats), decodes every
``est_data`` word and compares it with the true amplitude, phase, frequency
and growth rate of each mode. It runs in a few seconds:

.. code-block:: sh

   python3 model/track_demo.py

Set-up
======

The 64 probes are evenly spaced in toroidal angle, and mode slot m takes the
toroidal mode number n = m + 1. The geometry set holds the cosine and sine of
n times each probe angle in rows 2m and 2m + 1, scaled to a peak of 2047.
With the projection's shift of 14 this gives z = 3.998 A for a mode of probe
amplitude A, so a mode of 2,000 probe units gives z near 8,000. That scale
keeps every state and covariance value inside the engine's formats with an
unknown rotation at the start: P0 for omega is the largest value that the xx
and ww covariance formats hold for amplitudes up to 8,000 in z. A geometry
set loaded with full-scale coefficients would give 16 times larger z and
would need a correspondingly smaller initial omega variance.

Every mode uses the same noise model in one bank: R is the variance of z from
the probe noise, Q is (0.05 sigma_z)\ :sup:`2` for xI and xQ, 10\ :sup:`-7`
for omega and 10\ :sup:`-9` for gamma, and P0 is half the xx format's range
for xI and xQ and 5 x 10\ :sup:`-5` for gamma. Every mode starts unseeded.
Four of the 12 slots carry a mode, and the others see only noise:

====  =============  ===============  ========================  ==================
slot  amplitude (A)  frequency (kHz)  growth (s\ :sup:`-1`)     amplitude at 2 ms
====  =============  ===============  ========================  ==================
0     1,000          8.0              300                       x 1.82
2     1,000          -12.7            100                       x 1.22
4     600            17.5             500                       x 2.71
7     1,200          3.8              -200                      x 0.67
====  =============  ===============  ========================  ==================

Growth is given as the relative change per frame times the frame rate of
200 kHz (gamma = 0.0015 per frame is 300 s\ :sup:`-1`).

Results
=======

Each run takes 400 frames (2 ms). The errors are root mean square over frames
100 to 399. The settling frame is the first after which the frequency error
stays within 100 Hz and the growth rate error within 50 s\ :sup:`-1`.

=========  ====  ========  ==========  ==========  ========  ==========
probe rms  slot  settling  amplitude   phase       freq      growth
(units)          (frame)   (%)         (rad)       (Hz)      (s\ :sup:`-1`)
=========  ====  ========  ==========  ==========  ========  ==========
20         0     28        0.11        0.0012      9.0       11.5
20         2     28        0.14        0.0016      9.5       13.7
20         4     39        0.14        0.0019      10.8      11.6
20         7     11        0.16        0.0022      11.5      11.4
80         0     32        0.23        0.0036      11.7      14.2
80         2     56        0.32        0.0047      13.3      15.4
80         4     50        0.30        0.0058      15.9      14.4
80         7     41        0.32        0.0070      17.8      13.4
=========  ====  ========  ==========  ==========  ========  ==========

Amplitude and phase lock in the first frame, because the first update takes
the measurement almost unchanged. Frequency and growth rate need tens of
frames, growth rate the longest, because it is observed only through the
change of amplitude. After settling, the frequency error is 3 to 6 units of
the frequency field (3.05 Hz) and the growth rate error 15 to 20 units of the
growth field (0.763 s\ :sup:`-1`). Four times the probe noise raises the
frequency error by about half and triples the phase error.

Limits of this demonstration
============================

The demonstration runs the model, not the RTL. The RTL is held to the model
by the unit benches and by the tracker testbench on the generated cases in
``tests/cases``. Only one geometry, evenly spaced probes without gain
errors, one noise model and four modes were run, with constant frequency and
growth rate. Mode coupling through an uneven probe array, frequency chirps,
mode locking and the behaviour after a frame drop or a reseed mid-run were
not measured.
