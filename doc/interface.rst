Maladeta-UFD interface
======================

Maladeta-UFD receives eight ultrasonic elements from two analog front ends
(AFEs), forms one focused beam sample every six core cycles for each of eight
focal laws, and sends 8-bit A-scans and defect indications to the host over a
byte-wide port. This document specifies what is seen at the pins and in the
configuration registers. Every number that a testbench needs is given here
once.

Clocks and rates
----------------

Maladeta-UFD is one die, specified in two grades. The fast grade runs the
core 1.2 times faster, and every clock that is tied to the core keeps its
ratio to it. ``tck`` and the scan clock keep their rates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Standard grade
     - Fast grade
     - Use
   * - ``core_clk``
     - ``clk``
     - 115.2 MHz (8.680 ns)
     - 138.24 MHz (7.233 ns)
     - all processing, six cycles per sample period
   * - ``afe0_clk``, ``afe1_clk``
     - ``afe0_clk``, ``afe1_clk``
     - 38.4 MHz (26.04 ns), asynchronous to ``clk``
     - 46.08 MHz (21.699 ns), asynchronous to ``clk``
     - AFE data, both edges
   * - ``tck``
     - ``tck``
     - up to 10 MHz, asynchronous
     - up to 10 MHz, asynchronous
     - TAP and configuration ring
   * - ``out_clk``
     - ``out_clk`` (output)
     - 57.6 MHz, ``clk`` divided by 2
     - 69.12 MHz, ``clk`` divided by 2
     - host port
   * - ``scan_clk``
     - ``clk``
     - 25 MHz
     - 25 MHz
     - scan shift, ``test_mode`` high

The periods in ns are those at which the chip is timed. The core period is
rounded down, and the AFE clocks are exactly three core periods and
``out_clk`` two, so each is slightly shorter than its nominal period and
bounds it. The nominal periods are 8.6806, 26.042 and 17.361 ns in the
standard grade and 7.2338, 21.701 and 14.468 ns in the fast grade.

The AFE clocks are asynchronous to ``clk``, and each must be within 100 ppm
of three core periods. The A-scan latency limit and the rule for sample 0
(section Pairing) hold within that tolerance. The pair register takes at most
one pair every six core cycles, so frames of a faster AFE clock queue in the
FIFO during a firing, and the latency grows with the length of the firing.

The sample rate is one sixth of the core clock, 19.2 MSPS per element in
the standard grade and 23.04 MSPS in the fast grade. A sample period is six
core cycles.

Nothing on the die selects the grade. The grade is a bin given at
production test, where a die that meets the fast grade's periods is marked
fast, and no register holds it. The IDCODE is the same in both grades
(section Configuration and TAP), so a board tells the grades apart by the
package marking, and software that needs the grade takes it from the
board's own configuration. Every rule of this document that is
stated in core cycles holds in both grades, and so does every port budget
stated in ns: the AFE data window, the host's setup and hold, 40% of the
``tck`` period at the TAP pins and 40% of the shift period at the scan
ports. Where a figure is given in ns without a grade, it holds in both.

Differences between the grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Times that follow from the core period are shorter in the fast grade by the
ratio of the periods, 7.233 / 8.680.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - Standard grade
     - Fast grade
   * - AFE frame
     - two ``afeN_clk`` periods, one sample period
     - 52.08 ns
     - 43.40 ns
   * - AFE-to-AFE skew that the pairing accepts
     - 2 core cycles
     - 17.4 ns
     - 14.5 ns
   * - guaranteed minimum crossing (section Pairing)
     - 6.5 core cycles
     - 56.4 ns
     - 47.0 ns
   * - A-scan latency limit
     - 24 core cycles
     - 208.3 ns
     - 173.6 ns
   * - ``fire`` pulse
     - 8 core cycles
     - 69.4 ns
     - 57.9 ns
   * - ``law`` settled before ``fire`` rises
     - at least 4 core cycles
     - 34.7 ns
     - 28.9 ns
   * - host port
     - one byte per ``out_clk`` cycle
     - 57.6 Mbyte/s
     - 69.12 Mbyte/s
   * - A-scan stream at most
     - one byte every 12 core cycles (``dec`` = 2)
     - 9.6 Mbyte/s
     - 11.52 Mbyte/s
   * - ``tck`` cycle at 10 MHz
     - 100 ns
     - 11.5 core cycles
     - 13.8 core cycles

The ``fire`` and ``law`` figures in the table are those of the registers
that drive the pins. At the pins ``law`` settles at least 3 core cycles less
0.6 ns before ``fire`` rises, 25.4 ns in the standard grade and 21.1 ns in
the fast grade. The ``fire`` pulse at its pin lasts between 7 and 9 core
cycles, 60.8 to 78.1 ns in the standard grade and 50.6 to 65.1 ns in the
fast grade. These bounds hold because each output's path from its register's
clock pin to the pin is at most one core period, and the registers' clocks
differ by at most 0.6 ns.

The law settings count samples, so their meaning in time changes with the
grade. A law keeps its focus in the fast grade only if the host multiplies
its delays and its window start by 23.04 / 19.2 = 1.2 and resamples its gain
curve, since the chip has no notion of its grade. The A-scan window is 256 x
``dec`` samples in both grades, so in the fast grade it covers a depth range
1.2 times shorter.

Not every standard-grade law can be carried over. The integer delay field
holds at most 255, which is taken as 254, and ``ws`` holds at most 1,023.
A law keeps its timing in the fast grade only if its delays are at most
211.6 samples (254 / 1.2) and its window start at most 852 samples
(1,023 / 1.2) in the standard grade. A delay of 240 samples would need 288,
which the field cannot hold.

The other law settings count A-scan points, not samples. A point lasts
``dec`` samples, so it is 1.2 times shorter in the fast grade too. To keep
the same depths, the host multiplies the gate centers and half widths by 1.2
and divides ``proj`` and ``depth`` by 1.2. ``x`` and ``z`` of an echo then
keep their values, and ``tol_x`` and ``tol_z`` need no change. Gate centers
and half widths above 212 points in the standard grade do not fit their
8-bit fields once multiplied.

.. list-table::
   :header-rows: 1

   * - Setting
     - In samples
     - Standard grade
     - Fast grade
   * - delay step
     - 1/16
     - 3.26 ns
     - 2.71 ns
   * - largest integer delay
     - 254
     - 13.2 us
     - 11.0 us
   * - gain point spacing
     - 32
     - 1.67 us
     - 1.39 us
   * - A-scan window, ``dec`` = 2 and 4
     - 512 and 1,024
     - 26.7 and 53.3 us
     - 22.2 and 44.4 us
   * - largest window start ``ws``
     - 1,023
     - 53.3 us
     - 44.4 us

The TAP keeps its rate. A TAP operation takes the same time in both
grades, and more core cycles in the fast grade. A complete law-table load
takes at least 1.54 ms in both (section USER_LAW). Each handshake's request crosses into the core
in two core cycles and its acknowledge returns in two ``tck`` edges, so it
returns within the 4 ``tck`` cycles that separate two Update-DRs in either
grade, and no outcome in section Requests that meet depends on the grade.

The encoder has no clock, and a given vehicle speed gives the same step rate
in both grades. A firing sequence lasts a number of core cycles set by the
configuration, and steps must come less often than one a sequence to avoid
overruns. A sequence takes at least

.. code-block:: text

   S = 24 + sum over the enabled laws of (32 + 6 * (W - m + 256 * dec))

core cycles. Each law takes at least 16 core cycles from its load to
``fire`` rising, at least 6 x (``W`` - ``m`` + 256 x ``dec``) from ``fire``
rising to the end of its window (section Law load), and 16 for its 8-byte
firing record at two core cycles a byte. The 12-byte status record ends the
sequence. An indication and its window record that are being sent hold a
firing or status record back by up to 342 core cycles (171 bytes), and by
two core cycles more for each A-scan byte sent meanwhile. Such bytes are
sent when a pending step starts the next sequence at once, because its
A-scan header and points take byte slots while the indication is sent
(section Host port). ``S`` is therefore a lower bound, and the step rates
derived from it are ceilings.

``S`` follows the settings used in each grade. When the host scales the
window start by 1.2 for the fast grade, ``W`` - ``m`` grows by the same
factor, and the sequence ends less than 1.2 times sooner. For eight laws
with ``dec`` of 2:

.. list-table::
   :header-rows: 1

   * - ``W`` - ``m`` (samples)
     - Grade
     - ``S`` (core cycles)
     - Sequence, at least
     - Steps, at most
     - Speed per mm of step, below
   * - 0
     - standard
     - 24,856
     - 215.8 us
     - 4.63 kHz
     - 16.7 km/h
   * - 0
     - fast
     - 24,856
     - 179.8 us
     - 5.56 kHz
     - 20.0 km/h
   * - 200
     - standard
     - 34,456
     - 299.1 us
     - 3.34 kHz
     - 12.0 km/h
   * - 240
     - fast
     - 36,376
     - 263.1 us
     - 3.80 kHz
     - 13.7 km/h

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Side
     - Description
   * - ``clk``
     - in
     - south
     - core clock; scan clock in test mode
   * - ``rst_n``
     - in
     - north
     - asynchronous reset of the core and AFE domains, low active
   * - ``trst_n``
     - in
     - north
     - TAP reset, low active
   * - ``tck``, ``tms``, ``tdi``
     - in
     - north
     - IEEE 1149.1 test access port
   * - ``tdo``
     - out, tri-state
     - north
     - driven only in Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - north
     - high selects scan test; low in normal operation. While it is high,
       ``out_clk`` is held low and ``tdo`` is not driven
   * - ``scan_en``
     - in
     - north
     - scan shift enable, read only while ``test_mode`` is high
   * - ``afe0_clk``, ``afe0_frame``, ``afe0_data[11:0]``
     - in
     - west
     - AFE 0, elements 0 to 3
   * - ``afe1_clk``, ``afe1_frame``, ``afe1_data[11:0]``
     - in
     - west
     - AFE 1, elements 4 to 7
   * - ``out_clk``
     - out
     - east
     - forwarded host clock
   * - ``out_valid``, ``out_frame``, ``out_data[7:0]``
     - out
     - east
     - host byte port
   * - ``enc_a``, ``enc_b``
     - in
     - south
     - quadrature encoder, asynchronous
   * - ``fire``
     - out
     - south
     - pulser trigger, high for 8 core cycles per firing
   * - ``law[2:0]``
     - out
     - south
     - focal law of the current or next firing
   * - ``alarm``
     - out
     - south
     - loss of coupling, level, asynchronous to the host
   * - ``irq``
     - out
     - south
     - interrupt request, level, timed like the host port

The 56 signal pins and 24 supply pins are listed in board order in the pad
list.

AFE inputs
----------

Each AFE sends one frame per sample period: four 12-bit two's-complement
words, one for each of its elements, in element order. Words are launched on
both edges of ``afeN_clk``, so a frame takes two clock periods, one sample
period. Data and frame change 1.5 to 5.0 ns after each edge.

.. list-table::
   :header-rows: 1

   * - Word
     - Launched by
     - ``afeN_frame``
     - Content
   * - 0
     - rising edge
     - 1
     - element 4N
   * - 1
     - falling edge
     - 0
     - element 4N+1
   * - 2
     - rising edge
     - 0
     - element 4N+2
   * - 3
     - falling edge
     - 0
     - element 4N+3

A word with ``afeN_frame`` high starts a frame. A frame bit on a word launched
by a falling edge, or a frame bit before word 3 of the current frame, is a
framing error: the partial frame is discarded, the error is counted once, and
the receiver waits for the next frame bit on a rising-edge word. The word that
carried the wrong frame bit does not start a frame. A frame is complete when
its word 3 arrives, and it enters the FIFO at the next rising edge of
``afeN_clk``. A frame whose clock stops before that edge waits in the receiver
until the clock runs again. While the core is in reset the receivers accept no
frame and count nothing. Complete frames enter a four-frame asynchronous FIFO
into the core domain. A complete frame that finds the FIFO full is dropped and
counted as a pair drop.

Pairing
~~~~~~~

Frames of the two AFEs are paired by time of arrival. Each frame at the head
of its FIFO carries the core cycle in which it became visible to the core. Two
heads form a pair when their stamps differ by 3 core cycles or less.
Otherwise the older head is dropped alone, and the drop is counted. A formed
pair is written to the pair register, which is the input of the delay line,
no sooner than six core cycles after the previous pair.

The pairing accepts an AFE-to-AFE skew of up to 2 core cycles between
the launch of the two frames' word 3 at the pins, and the board must keep
the skew within that limit. Beyond 3 cycles the first frame is dropped and
counted. After that drop each frame pairs with the other AFE's frame of the
neighbouring sample period, so elements 4 to 7 are one sample off. Between 2
and 3 cycles the outcome depends on the synchronizer phase.

Each receiver leaves reset on its own clock, so after ``rst_n`` ends the
first frame of one AFE can lack a partner. That frame is dropped and
counted.

When a firing starts (``fire`` rises), every head that is visible in that
cycle is discarded without a count, so that sample 0 of a firing is always a
newly arrived pair. A head of the other AFE that arrives within the 3-cycle
pairing window of a discarded head is discarded too, without a count. Sample 0 is the first pair formed after ``fire`` rises.
Seen from the pins, that is the first pair whose later frame had its word 3
launched no more than the guaranteed minimum crossing time (below) before
``fire`` rose, give or take one frame, depending on the synchronizer phase.

Outside firings, when both FIFOs hold 3 or more frames, one pair is dropped
and counted. A firing in which any frame or pair was dropped, or a framing
error was seen, between ``fire`` rising and the last point of the window, is
flagged in its firing record. Drops in the gap flag no firing. If an AFE stops
for good during a firing, the firing does not end until it restarts or
``rst_n`` is asserted.

The guaranteed minimum crossing time, from the launch of word 3 of the later
frame at the pins to the core clock edge that loads the pair register, is
6.5 core cycles. The testbench subtracts this figure when it measures A-scan
latency at the pins.

Signal processing
-----------------

Notation: ``x_e[i]`` is sample ``i`` of element ``e`` after the firing
started (``i`` = 0 is sample 0). Samples with ``i`` < 0 read as zero.
Arithmetic is exact integer arithmetic unless a step says otherwise.
``>>>`` is an arithmetic shift right (rounding toward minus infinity).

Law table
~~~~~~~~~

The law table holds 64 16-bit words for each law at address ``64*L + offset``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
     - Bits
   * - 0 to 7
     - delay of element ``e`` = offset
     - [11:4] integer delay ``D_e`` in samples, [3:0] fraction ``f_e`` in 1/16 sample, [15:12] ignored
   * - 8 to 15
     - weight of element ``e`` = offset - 8
     - [9:0] unsigned weight ``w_e``, [15:10] ignored
   * - 16 to 63
     - gain point ``g[i]``, ``i`` = offset - 16
     - [15:0] unsigned gain in 1/4096

Law load
~~~~~~~~

Before each firing the law is loaded: integer delays above 254 are taken as
254, the smallest integer delay ``m`` is found, and ``D'_e = D_e - m`` is used
for every element, so that every law has a zero smallest delay. The window
start in samples after ``fire`` is ``W = max(ws, m)``, where ``ws`` is the
law's configured window start. The acquisition of a firing covers
``N = 256 * dec`` beam samples, where ``dec`` is 2 or 4.

Beam sample
~~~~~~~~~~~

Beam sample ``j`` (0 to ``N - 1``) of the window is computed at sample index
``k = W - m + j``:

.. code-block:: text

   s_e  = x_e[k - D'_e] * (16 - f_e) + x_e[k - D'_e - 1] * f_e
   sum  = sum over e of (s_e * w_e)
   y_j  = clamp(sum >>> 13, -32767, 32767)

The newest sample that beam sample ``j`` needs is ``x[k]``, from pair ``k``.

Time-varying gain and detection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gain of beam sample ``j`` follows the 48-point curve at the time
``t = W + j`` samples after ``fire``, with points 32 samples apart:

.. code-block:: text

   i    = t >> 5,  r = t & 31
   G    = g[47]                                  if i >= 47
   G    = g[i] + (((g[i+1] - g[i]) * r) >>> 5)   otherwise
   a_j  = min(255, (|y_j| * G) >> 19)

A-scan point ``p`` (0 to 255) is the peak of ``dec`` values:
``A[p] = max(a_j)`` for ``j`` from ``p*dec`` to ``p*dec + dec - 1``. Point
``p`` is complete when beam sample ``p*dec + dec - 1`` is, and the newest
sample that it needs is pair ``W - m + p*dec + dec - 1``.

Gates
~~~~~

Each law has two gates, surface and foot, with a center ``c``, a half width
``h`` and a threshold ``thr``. For each A-scan of the law, every gate looks at
points ``max(c - h, 0)`` to ``min(c + h, 255)``, finds the largest value
``a_max`` and its first point ``p_max``. If ``a_max >= thr`` the gate has found
its echo and ``c`` becomes ``p_max`` for the law's next A-scan; otherwise ``c``
is kept. When a law's enable is applied as 1 after being 0, and after
``rst_n``, both centers take the initial values in force at the law's next
load.

Loss of coupling
^^^^^^^^^^^^^^^^

The foot gate of the law ``coupling_law`` watches the coupling of the probe to
the rail. An A-scan of that law is bad when its foot gate ``a_max`` is below
``coupling_threshold``, and good otherwise. A-scans of other laws are not
counted. Two counts are kept, each saturating at 255 and updated at the end
of every A-scan of ``coupling_law``:

.. list-table::
   :header-rows: 1

   * - Count
     - Bad A-scan
     - Good A-scan
   * - loss-of-coupling count
     - plus 1
     - cleared
   * - recovery count
     - cleared
     - plus 1 while ``alarm`` is high, otherwise cleared

The loss-of-coupling count is the one sent in the status record. The
recovery count is not visible.

With ``coupling_steps`` not 0, ``alarm`` rises when the loss-of-coupling
count reaches ``coupling_steps``, that is after ``coupling_steps`` bad
A-scans in a row. Once high, ``alarm`` stays high until the recovery count
reaches ``coupling_steps``, that is after ``coupling_steps`` good A-scans in
a row, so a bad A-scan during the recovery starts it again. The counts are
updated when the A-scan's acquisition ends, and ``alarm`` changes in the next
core cycle, before the A-scan's firing record is sent. With
``coupling_steps`` of 0, ``alarm`` is held low and the counts go on as
above. Every rise of ``alarm`` sets the sticky status bit ``coupling_lost``,
which drives ``irq`` as any sticky bit does.

``alarm`` is decided in every core cycle from the applied configuration,
the two counts and its own value. With ``n`` for ``coupling_steps``, the next
value of ``alarm`` is 1 when ``n`` is not 0 and either the loss-of-coupling
count is at least ``n``, or ``alarm`` is high and the recovery count is
below ``n``. It is 0 otherwise. A change of the global fields therefore acts
from the core cycle after it is applied (in a gap before a firing, see
section Step, encoder and firing sequence):

.. list-table::
   :header-rows: 1

   * - Change
     - Outcome
   * - ``coupling_steps`` set to 0
     - ``alarm`` falls, or stays low. The counts are kept. When
       ``coupling_steps`` is next set to ``n``, ``alarm`` rises at once if
       the loss-of-coupling count is at least ``n``, which is a new rise
   * - ``coupling_steps`` changed to ``n`` (not 0) while ``alarm`` is low
     - ``alarm`` rises at once if the loss-of-coupling count is at least
       ``n``
   * - ``coupling_steps`` changed to ``n`` (not 0) while ``alarm`` is high
     - ``alarm`` falls at once if the recovery count is at least ``n``.
       Otherwise the recovery goes on, and ``alarm`` falls when the recovery
       count reaches ``n``
   * - ``coupling_threshold`` changed
     - the counts are kept, and the new threshold judges every A-scan that
       ends after the change
   * - ``coupling_law`` changed
     - ``alarm`` and both counts are kept, and count on with the A-scans of
       the new law
   * - ``rst_n`` alone, also during a recovery
     - ``alarm`` is low and both counts are 0 during and after the reset, so
       a recovery in progress is lost. The configuration is kept. An A-scan
       cut short by the reset is not counted, as its firing ends at once.
       The first A-scan of ``coupling_law`` fired after ``rst_n`` ends counts
       like any other,
       so with ``coupling_steps`` of 1 a bad one raises ``alarm`` and sets
       ``coupling_lost`` again

Releases 1.0 and 1.1 keep no recovery count. In them ``alarm`` is high while
the loss-of-coupling count is at least ``coupling_steps`` and
``coupling_steps`` is not 0, so the first good A-scan drops it. Release 1.2
and later behave as described above.

Echoes
~~~~~~

The echo region of an A-scan is from point ``cs + hs + 1`` to point
``cf - hf - 1``, where ``cs, hs`` and ``cf, hf`` are the surface and foot
gate centers and half widths used for that A-scan (the values before the
A-scan updates them). An echo is a longest run of consecutive points inside
the region with ``A[p] >= echo_threshold``. It is reported when the run ends,
with its first largest point ``p`` and value ``amp``. Its projected position
is, for law ``L`` at encoder position ``pos``:

.. code-block:: text

   x = ((pos << 4) + ((p * proj_L) >>> 4)) mod 65536    (1/16 encoder step)
   z = (p * depth_L) >> 8                               (0 to 254)

with ``proj_L`` a signed and ``depth_L`` an unsigned 8-bit law setting.

Run table and indications
~~~~~~~~~~~~~~~~~~~~~~~~~

The run table has ``RUN_TABLE_ENTRIES`` entries (27 in this design). Each
entry is free, open or closed. An open entry holds the ``x`` and ``z`` of its
last echo, its peak (``amp``, law, point and step of the largest echo, the
first one on ties), its first step, its smallest and largest law, and a
hit bit for the current step.

An echo matches an open entry when the signed 16-bit difference of ``x`` and
the difference of ``z`` are each within ``tol_x`` and ``tol_z``. In the cycle
that the echo arrives:

* With one or more matches, the lowest-numbered matching entry takes the echo:
  its ``x`` and ``z`` become the echo's, its hit bit is set, its law range
  grows to include the echo's law, and its peak becomes the echo if the echo's
  ``amp`` is larger.
* With no match, the lowest-numbered free entry opens with the echo as its
  peak, its first step set to the current step and its hit bit set.
* With no match and no free entry, the echo is lost. The loss is counted and
  sets the sticky status bit ``echo_lost``.

When an echo matches several entries, the other matching entries are merged
into the first before the next echo is matched: the merged peak is the largest
of their peaks (the lowest-numbered entry on ties), the first step the
earliest (by signed 16-bit difference), and the law range the union. The
other entries become free. A merge of ``k`` entries takes ``k + 1`` cycles,
and the next echo waits for it. Echoes reach the table at least two points
(24 core cycles) apart, so no echo waits for longer than one merge.

The ``x`` difference is taken modulo 65536 as a signed number. The ``z``
difference is the exact difference of the two 8-bit values.

At the start of each firing sequence (a step boundary), every open entry whose
hit bit is clear becomes closed, and every hit bit is cleared. Closed entries
leave, lowest-numbered first, each as an indication record followed by its
window record. An entry becomes free when the last byte of its window record
is passed to the host port. A closed entry cannot match. Entries of
at most two step boundaries can wait to leave at once: when entries of two
boundaries are still waiting, the closing at a third boundary, and so the
sequence, waits until the older ones have left. A boundary that closes no
entry does not wait.

History and windows
~~~~~~~~~~~~~~~~~~~

The history memory keeps, for every law and point, the A-scan value of the
last eight steps, one byte lane for each step number modulo 8. A disabled law
leaves its lanes unchanged. For every law and lane the design keeps the step
number (modulo 256) that last wrote it.

The window of an indication is 16 points of its peak law, starting at point
``min(max(p - 8, 0), 240)``, where ``p`` is the peak point. Its record labels
each lane with the step number that the lane held when the window was read,
and marks, for each point, every lane whose data is from the step in which the
indication closed or later, or that was never written. A lane that is not
marked holds the A-scan value of its labelled step.

A lane's step label changes when point 255 of a new A-scan has been written
into it. While a lane is being rewritten it keeps its old label, and its
points below the write position, which already hold the new step, are
marked. Marks compare the label with the closing step as a signed 8-bit
difference. A lane never written since ``rst_n`` is labelled 0 and always
marked. Each point's marks are taken when that point is read.

Host port
---------

``out_clk`` is ``clk`` divided by 2, toggled on falling edges of ``clk``. All
of ``out_valid``, ``out_frame``, ``out_data`` and ``irq`` change half a core
cycle after ``out_clk`` rises, so the host samples them on the rising edge of
``out_clk``. One byte is transferred in every ``out_clk`` cycle in which
``out_valid`` is high. During ``rst_n`` and until it ends, ``out_clk`` is low
and ``out_valid`` is low.

``out_frame`` is high on bytes of the A-scan stream and low on bytes of the
event stream. The two streams are interleaved byte by byte. An A-scan byte
takes the next byte slot, so it waits for at most one event byte. Within each
stream, records are sent whole and in order. The first byte of a record gives
its type, and the type fixes its length. When several event records wait, a
firing record goes first, then a status record, then an indication with its
window.

The port carries one byte in every ``out_clk`` cycle, and A-scans use at
most one byte every 12 core cycles (at ``dec`` = 2). Section Differences
between the grades gives both rates in Mbyte/s.

A-scan latency: each A-scan point is on ``out_data`` within 24 core cycles of
the core clock edge that loads the pair register with the newest sample that
the point needs.

Multi-byte fields are sent least significant byte first.

A-scan record (``out_frame`` = 1), 262 bytes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``0xA0 + L`` (law)
   * - 1
     - [0] ``dec`` is 4, [7:1] 0
   * - 2, 3
     - step number
   * - 4, 5
     - encoder position ``pos`` latched for the sequence
   * - 6 to 261
     - ``A[0]`` to ``A[255]``

The six header bytes are sent before the firing starts. Each point is sent as
soon as it is complete.

Event records (``out_frame`` = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Firing record, 8 bytes, after the last point of every firing:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``0x10 + L``
   * - 1
     - step number, low byte
   * - 2
     - surface gate: center used
   * - 3
     - surface gate: ``a_max``
   * - 4
     - foot gate: center used
   * - 5
     - foot gate: ``a_max``
   * - 6
     - [0] surface found, [1] foot found, [2] drop or framing error in this
       firing, [3] window start raised to ``m``, [4] ``alarm`` after this
       firing, [7:5] 0
   * - 7
     - foot gate: ``p_max``

The surface gate's ``p_max`` is its next center when it is found, and is not
sent separately.

Bit 4 of byte 6 is ``alarm`` as the pin shows it once the firing's own
A-scan has been counted. It is the value that ``alarm`` holds in the core
cycle in which byte 6 is passed to the host port. The counts are updated in
the core cycle in which the acquisition ends, and ``alarm`` takes them in the
next one (section Gates, Loss of coupling). Bytes 0 to 5 go first, at most
one a core cycle, so byte 6 is passed at least 7 core cycles after the
acquisition ends, with ``alarm`` already changed. Until the record's last
byte has been passed, the sequence applies no configuration and starts no
firing (section Step, encoder and firing sequence), and ``irq_clear`` acts
on the sticky bits alone. Nothing else changes ``alarm``, so the bit does not
depend on how long the event stream holds the record back, behind an A-scan
byte or behind an indication with its window. Hence:

* the record of the A-scan that raises ``alarm`` carries 1, and so does every
  record while ``alarm`` stays high, a bad A-scan that cuts a recovery short
  included;
* the record of the A-scan that ends a recovery carries 0;
* a firing of another law than ``coupling_law`` carries ``alarm`` unchanged;
* with ``coupling_steps`` of 0 every record carries 0;
* a change of the global fields acts on ``alarm`` in the gap before the next
  firing (section Gates, Loss of coupling), so it shows first in that
  firing's record;
* ``rst_n`` ends a record that is still waiting, which is not sent, and
  ``alarm`` is low after it. ``trst_n`` alone changes neither.

Releases 1.0 to 2.0 send 0 in bit 4. Release 2.1 and later send ``alarm``
there.

Status record, 12 bytes, at the end of every firing sequence:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``0x40``
   * - 1, 2
     - step number
   * - 3, 4
     - encoder position latched for the sequence
   * - 5
     - sticky status bits (see below)
   * - 6
     - pair drop count, saturating
   * - 7
     - echo lost count, saturating
   * - 8
     - encoder overrun count, saturating
   * - 9
     - framing error count, saturating
   * - 10
     - loss-of-coupling count
   * - 11
     - number of open and closed run table entries

Indication record, 16 bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``0x20``
   * - 1, 2
     - ``x`` of the last echo
   * - 3
     - ``z`` of the last echo
   * - 4
     - peak ``amp``
   * - 5
     - [2:0] peak law, [5:3] smallest law, [7:6] 0
   * - 6
     - peak point
   * - 7, 8
     - peak step
   * - 9, 10
     - first step
   * - 11, 12
     - closing step (the step whose start closed the entry)
   * - 13
     - [2:0] largest law, [7:3] 0
   * - 14
     - entry number
   * - 15
     - ``0x5A``, end marker

Window record, 155 bytes, right after its indication record:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - ``0x30``
   * - 1
     - law
   * - 2
     - first point of the window
   * - 3 to 10
     - step number (low byte) held by lanes 0 to 7
   * - 11 to 154
     - 16 groups of 9 bytes, one for each point: the mark byte (bit ``k``
       marks lane ``k``), then lanes 0 to 7

Step, encoder and firing sequence
---------------------------------

``enc_a`` and ``enc_b`` are synchronized and decoded as a quadrature pair. Each
valid transition counts one step into a signed 16-bit encoder position, up
when ``enc_a`` leads ``enc_b`` and down otherwise. A transition in which both
inputs change is ignored, and the decoder goes on from the new state. Encoder
transitions must be at least two core cycles apart, so that the synchronizers
cannot present two of them in one cycle. The position counts every step, also
during a sequence. Steps in the first core cycles after ``rst_n`` ends are
handled as given in section Resets.

With ``run`` set, a step in either direction starts one firing sequence when
none is running. A step during a sequence is held as pending, and the next
sequence starts as soon as the current one ends. Further steps while one is
pending are counted as encoder overruns and set the sticky status bit
``encoder_overrun``. The first sequence after ``rst_n`` is step 0, and each
later one gets the next step number (16 bits). A sequence latches the encoder
position at its start, and the latched position includes the step that
starts the sequence. All records of the sequence carry both.

A sequence:

1. closes the run table entries that were not hit in the previous step;
2. for each law from 0 to 7 that is enabled, in a gap: applies the holding
   configuration, loads the law, sends the A-scan header, sets ``law``, then
   drives ``fire`` high for 8 core cycles; acquires the window; sends the
   firing record;
3. sends the status record.

``law`` changes at least 4 core cycles before ``fire`` rises and holds until
the next law is loaded. ``fire`` rises at least 16 core cycles after the law
is loaded, so the six A-scan header bytes have left by then. Configuration
changes are applied only in a gap before a firing, or while no sequence
runs, and the law's own settings are taken at its load. A sequence ends once
its status record is queued. A pending step is dropped when ``run`` has been
cleared by the time the sequence ends.

An update that the core copies during the last firing of a sequence is
applied once that firing's record has gone. If a law slot follows the last
enabled law, its gap applies the update before the status record takes its
snapshot, so a rise of ``alarm`` that the update causes shows in that
sequence's status record. If law 7 fired last, the update is applied after
the snapshot. Either way the update shows first in the next sequence's first
firing record.

Sticky status bits and interrupt
--------------------------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set by
   * - 0
     - ``coupling_lost``
     - ``alarm`` rising
   * - 1
     - ``echo_lost``
     - an echo that found the run table full
   * - 2
     - ``encoder_overrun``
     - a step while one is pending
   * - 3
     - ``pair_drop``
     - any dropped frame or pair
   * - 4
     - ``framing_error``
     - a framing error on either AFE
   * - 5 to 7
     - reserved
     - not set, 0 in the status record

``irq`` is high while any sticky bit is set whose ``irq_mask`` bit is set. A
sticky bit is cleared by writing 1 to its ``irq_clear`` bit through the
configuration ring. ``irq_clear`` acts when the core copies the update, not at
the next gap, and does not stay set in the holding register.

The refusal flags ``cfg_refused`` and ``law_refused``, which USER_STATUS
shows in bits 5 and 6 of its sticky byte, are not sticky status bits. They
are kept in the TAP domain, do not drive ``irq`` whatever bits 5 to 7 of
``irq_mask`` hold, and are 0 in the status record.

Configuration and TAP
---------------------

The TAP controller, the 4-bit instruction register, BYPASS and IDCODE follow
IEEE 1149.1. The chip has no boundary scan. It has no boundary-scan register
and no EXTEST, SAMPLE or PRELOAD instruction, code ``0000`` selects BYPASS,
and the manufacturer field of the IDCODE is 0, so a board test tool must not
take the chip for a compliant boundary-scan device. Capture-IR loads
``0001``. After ``trst_n`` or Test-Logic-Reset the instruction is
IDCODE. TDO changes on the falling edge of ``tck``. ``trst_n`` is released
through a synchronizer on ``tck``, so ``tms`` must stay high for the first two
rising edges of ``tck`` after ``trst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0010``
     - IDCODE
     - 32 bits, ``0x2A1D0001`` (see below)
   * - ``1000``
     - USER_CFG
     - configuration ring, 704 bits
   * - ``1001``
     - USER_LAW
     - law-table access segment, 26 bits
   * - ``1010``
     - USER_STATUS
     - status, 64 bits, read only
   * - ``1111`` and every other code
     - BYPASS
     - 1 bit, captures 0

IDCODE's bits 31:28 are the version, 27:12 the part number ``0xA1D0`` and
11:1 the manufacturer field, with bit 0 at 1. The version is 1
(``0x1A1D0001``) in releases 1.0 to 2.0 and 2 (``0x2A1D0001``) from release
2.1, so software tells the two apart by it. The version names the function
at the registers. Release 3.0 keeps version 2 in both grades, since its
function is release 2.1's and the grade is not known on the die. The data register captures the
code in Capture-DR, and ``trst_n`` also loads it.

Data registers shift from ``tdi`` toward ``tdo``, bit 0 first out. After a
whole shift of ``n`` bits, the first bit shifted in is bit 0.

USER_CFG
~~~~~~~~

Capture-DR loads the current update stage, so the ring reads back what was
last accepted. Update-DR copies the shifted value into the update stage and
sends it to the core, which copies it into its holding register within 8 core
cycles. While that handshake is pending, a further Update-DR is refused: the
update stage keeps its value, the refusal is counted, and ``cfg_refused`` is
set in USER_STATUS.

Global fields, bits 0 to 63:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``run``
     - encoder steps start firing sequences
   * - 1
     - ``dec4``
     - decimation by 4 (1) or by 2 (0)
   * - 4:2
     - ``coupling_law``
     - law whose foot gate watches coupling
   * - 12:5
     - ``coupling_steps``
     - bad A-scans in a row that raise ``alarm``, and good ones that drop
       it; 0 holds ``alarm`` low
   * - 20:13
     - ``coupling_threshold``
     -
   * - 28:21
     - ``echo_threshold``
     -
   * - 36:29
     - ``tol_x``
     - in 1/16 encoder step
   * - 44:37
     - ``tol_z``
     -
   * - 52:45
     - ``irq_mask``
     -
   * - 60:53
     - ``irq_clear``
     - write 1 to clear a sticky bit
   * - 63:61
     - reserved
     -

Law ``L`` fields, bits ``64 + 80*L`` onward (offsets below):

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
   * - 0
     - ``enable``
   * - 10:1
     - ``ws``, window start in samples after ``fire``
   * - 18:11
     - ``proj``, signed
   * - 26:19
     - ``depth``
   * - 34:27
     - surface gate initial center
   * - 42:35
     - surface gate half width
   * - 50:43
     - surface gate threshold
   * - 58:51
     - foot gate initial center
   * - 66:59
     - foot gate half width
   * - 74:67
     - foot gate threshold
   * - 79:75
     - reserved

Every field resets to 0 when ``rst_n`` and ``trst_n`` are low together, as at
power-up, so the chip stays idle with every law disabled until it is
configured. ``rst_n`` alone or ``trst_n`` alone keeps the configuration.

Reserved bits are not stored. In the law fields they read back as 0. Bits
63:61 of the global fields capture the number of refused USER_CFG updates
(saturating at 7), which ``trst_n`` clears. A USER_CFG update while the core is
in reset is accepted, and the last one is taken when ``rst_n`` ends.

USER_LAW
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Shifted in
     - Captured
   * - 15:0
     - data
     - number of words written, modulo 65536
   * - 24:16
     - address
     - [23:16] refused word count, saturating; [24] core in reset
   * - 25
     - write (1) or no operation (0)
     - handshake pending

An Update-DR with the write bit set sends the word to the core. The core
writes it into the law table in a cycle that no gain read uses and only then
acknowledges it. The word is refused, counted and flagged with ``law_refused``
in USER_STATUS when the previous word is still pending, when the core is in
reset (which for USER_LAW lasts a little beyond the end of ``rst_n``, see
Resets), or when its law is enabled in the applied configuration. The host must
disable a law, and let that be applied in a gap, before it rewrites the law's
words. A word takes at least 30 ``tck`` cycles (26 in Shift-DR, then Exit1-DR,
Update-DR, Select-DR-Scan and Capture-DR), so a complete table of 512 words
takes at least 512 x 30 x 100 ns = 1.54 ms at 10 MHz.

USER_STATUS
~~~~~~~~~~~

Capture-DR loads a snapshot of the core's status, which crosses into the
``tck`` domain by a handshake clocked on ``tck``. The snapshot is refreshed
once every three rising edges of ``tck`` and only while ``tck`` runs, so it
is less than six ``tck`` periods old. When ``tck`` is stopped and started
again, a Capture-DR up to the sixth rising edge after the restart can return
the snapshot from before the stop. After a stop the host clocks at least four
cycles in Run-Test/Idle before it scans USER_STATUS.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - sticky status bits
   * - 15:8
     - echo lost count
   * - 23:16
     - pair drop count
   * - 31:24
     - encoder overrun count
   * - 47:32
     - step number of the last sequence started
   * - 63:48
     - encoder position

Bit 5 of the sticky byte shows ``cfg_refused`` and bit 6 ``law_refused``,
both kept in the TAP domain and cleared by ``trst_n``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Keeps
   * - ``rst_n`` low
     - core and AFE domains: FIFOs, sequencer, encoder position and step
       number, run table, gates, counters, status, host port (``out_clk`` and
       ``out_valid`` low)
     - configuration update stages, TAP state, law-table contents, history
       contents
   * - ``trst_n`` low
     - TAP controller (Test-Logic-Reset), instruction register (IDCODE),
       TAP-domain refusal flags, refused USER_CFG and USER_LAW counts,
       USER_LAW written-word count
     - configuration, core state
   * - both low
     - all of the above and the configuration update stages (all 0)
     -

While the core is in reset no AFE frame is accepted, no firing starts and
law-table words are refused.

After ``rst_n`` ends, the core copies the configuration update stages into
its holding register once, whatever the state of the handshake, and applies
the copy in a fixed cycle. Below, the rising edges of ``clk`` are counted
from the first one that samples ``rst_n`` high (edge 1). The holding register
is applied at edge 8. An encoder transition is handled by the edge that
first samples it.

.. list-table::
   :header-rows: 1

   * - Encoder transition first sampled at
     - Outcome
   * - edge 1 to 3
     - ignored while the synchronizers settle
   * - edge 4 or 5
     - counted in the encoder position, but starts no sequence, is not held
       as pending and is no overrun, because ``run`` is not applied yet
   * - edge 6 or later
     - a normal step; at edge 6 it starts a sequence if the kept
       configuration has ``run`` set

A step counted at edge 4 or 5 is part of the position that the next sequence
latches.

For USER_LAW the core stays in reset until the applied configuration has
crossed into the ``tck`` domain. A word is taken only if the rising edge of
``tck`` that leaves its Update-DR is the third rising edge of ``tck`` after
edge 8, or a later one. An earlier word, such as one updated in the first core
cycle after ``rst_n`` ends, is refused. The refused-word count goes up by one
and ``law_refused`` is set, while the written count and the law table are
unchanged. Captured bit 24 of USER_LAW reads 1 until a word would be taken.
At 10 MHz on ``tck`` this lasts less than 400 ns after ``rst_n`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - law-table word against a firing of another law
     - written at once in a free cycle; a firing reads only its own, enabled law
   * - law-table word for an enabled law
     - refused and counted, never written
   * - Update-DR while a handshake is pending
     - refused and counted; the earlier update stands
   * - two USER_CFG updates before a gap
     - the later one is applied; the earlier is never applied partly
   * - echo matching two or more entries
     - the first takes the echo, the others merge into it in the next cycle
   * - echo with the table full
     - lost, counted, ``echo_lost``
   * - window read against a lane being rewritten
     - each point's lanes are marked from the step that they hold when read
   * - A-scan byte against an event byte
     - the A-scan byte takes the next slot; an event record is paused and
       resumes after it
   * - step during a sequence
     - held; a second one is counted as an overrun
   * - ``rst_n`` during a firing
     - the firing ends at once; no further bytes of its records are sent
   * - USER_LAW word in the first core cycle after ``rst_n``
     - refused and counted, never written
   * - encoder step first sampled at the 4th or 5th ``clk`` edge after
       ``rst_n``
     - counted in the position, starts no sequence
