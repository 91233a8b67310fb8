.. ============================================================================
.. specification.rst
.. tof_depth functional specification
.. ============================================================================

==========================================
tof_depth Depth Processor: Specification
==========================================

1. Design
=========

tof_depth is the spot-illumination indirect time-of-flight depth processor of
the application processor. It reads raw four-tap frames from the camera
subsystem's stream DMA, finds and tracks the projected spots, measures the
phase of each tracked spot over a 7x7 footprint, converts it to depth, and
returns one spot record per spot and a dense depth map on a 4x4-pixel grid.
It is one flat ASAP7 block with nine 256x64 single-port SRAMs. Its layout is
closed with the core clock at 1200 MHz, and the same layout is also signed
off at 1066.67 MHz (section 10.8).

The ports and registers are specified in the document "tof_depth Interface",
which this specification uses by name. All arithmetic below is on integers.
``>>`` is an arithmetic shift right (truncation toward minus infinity),
``floor`` rounds toward minus infinity, and ``clamp(v, lo, hi)`` is
``min(max(v, lo), hi)``.

1.1 Parameters
--------------

The block has one sizing parameter and fixed constants, listed below.

=================== ========= ===================================================
Name                Value     Meaning
=================== ========= ===================================================
``LANES``           24        footprint lanes, and spots per spot row (24 to 40)
``WIDTH``           640       pixels per row
``BEATS_PER_ROW``   320       beats per row, two pixels each
``LIST_CAPACITY``   512       entries of the spot list
``ROW_BAND``        4         rows of a spot row's band (base to base + 3)
``ROW_SPACING``     11        least distance between the bases of two spot rows
``GUIDE_RING_ROWS`` 51        bin rows held by the guide ring
``GUIDE_KEEP``      24        bin rows kept above the lower spot row of a band
``ROW_QUEUE``       12        entries of the densifier's row queue (section 7.6)
=================== ========= ===================================================

2. Frames and input
===================

2.1 Frame geometry
------------------

A frame is 640 pixels wide and H rows high, where H is the effective
``FRAME_HEIGHT`` of the frame (section 8). Every row is 320 beats. Beat b of
row y carries the pixels x = 2b (pixel 0) and x = 2b + 1 (pixel 1). A frame is
320 x H beats.

2.2 Framing and input errors
----------------------------

The block counts beats itself and uses ``s_pixel_tuser`` and
``s_pixel_tlast`` only to synchronize and to check.

- Between frames, the block waits for a beat with ``s_pixel_tuser`` high. That
  beat is pixel pair (0, 0) of a new frame. A beat accepted between frames with
  ``s_pixel_tuser`` low is discarded and sets the error ``FRAME_SYNC``.
- Inside a frame, a beat with ``s_pixel_tuser`` high is taken as an ordinary
  beat and sets ``FRAME_SYNC``.
- ``s_pixel_tlast`` must be high on beat 319 of every row and low elsewhere.
  Any other value sets ``ROW_LENGTH``. The beat is used as counted.
- The frame ends with its beat 320 x H - 1, whatever the flags say.

Errors are reported in the trailer of the frame in which they occur. An error
raised by a discarded beat is reported in the trailer of the next frame.

2.3 Tap combiner
----------------

Pixel p of a beat holds tap t (0 to 3) as the unsigned 12-bit value
``tap[t] = tdata[64p + 16t + 11 : 64p + 16t]``. The upper four bits of each
container are ignored. Each pixel gives

- ``I = tap[0] - tap[2]`` and ``Q = tap[1] - tap[3]``, 13-bit two's complement
  (-4095 to 4095),
- the amplitude ``A = |I| + |Q|``, unsigned 13 bits (0 to 8190).

3. Peak detector
================

3.1 Peaks
---------

A pixel (x, y) is a peak when all of the following hold:

- 2 <= x <= 637 and 2 <= y <= H - 3,
- ``A(x, y) > PEAK_THRESHOLD``,
- for every other pixel (u, v) of the 5x5 window centred on (x, y),
  ``A(x, y) > A(u, v)`` when (u, v) comes earlier in raster order
  (v < y, or v = y and u < x), and ``A(x, y) >= A(u, v)`` when it comes later.

The tie rule makes the first pixel of a plateau, in raster order, the only peak.
Peaks are reported in raster order as (x, y, A). A peak at row y can be
reported only once row y + 2 has arrived, so detection lags the input by two
rows.

3.2 Line buffers
----------------

The four line buffers ``line_buffer_0`` to ``line_buffer_3`` each hold one past
row of amplitudes, four 13-bit amplitudes per word in 16-bit fields (pixel
4w + k in bits 16k + 12 : 16k of word w), 160 words a row. A word is read on one
valid beat and written on the next, so each single-port SRAM sees at most one
access per cycle. The buffers rotate by row.

3.3 Guide bins
--------------

The guide bin (gx, gy), 0 <= gx < 160 and 0 <= gy < H/4, covers pixels
4gx to 4gx + 3 of rows 4gy to 4gy + 3. With S the sum of its 16 amplitudes,
its 4-bit value is

``G(gx, gy) = min(15, S >> GUIDE_SHIFT)``

Bin row gy is complete when pixel row 4gy + 3 has arrived. The peak detector
forms the bins from its window columns and passes them to the densifier's
guide ring (section 7.4).

4. Spot list and tracking
=========================

4.1 Spot list entry
-------------------

The spot list holds up to 512 entries of 64 bits in ``spot_list_0`` (entries
0 to 255) and ``spot_list_1`` (entries 256 to 511). The entry format is given
below. Reserved bits are written as zero and ignored when read.

========= ============ ==================================================
Bits      Field        Meaning
========= ============ ==================================================
9:0       ``cx``       centre column, 0 to 639
18:10     ``cy``       centre row, 0 to 479
24:19     ``drift``    horizontal movement per frame, signed, -32 to 31
40:25     ``depth``    depth of the last measurement, 0.25 mm LSB
44:41     ``conf``     confidence, 1 to 15
53:45     ``base``     base row of the entry's spot row
54        ``measured`` matched by a peak in the frame that wrote the entry
58:55     ``guide``    G(cx >> 2, cy >> 2) of that frame if ``measured``,
                       otherwise 0
63:59     reserved
========= ============ ==================================================

``measured`` and ``guide`` serve only the densifier of the frame that writes
the entry (section 7.5). The tracker ignores both when it reads the entry as
part of the old list.

4.2 Spot rows
-------------

The list is ordered by spot row, and within a spot row by ``cx`` (ties in order
of insertion, section 4.6). A spot row is the set of entries with one ``base``.
Every entry of a spot row has ``base <= cy <= base + 3``, and the bases of two
spot rows differ by at least 11. A spot row holds at most ``LANES`` entries, and
its k-th entry, counted from 0, is measured by lane k. The first frame after a
core reset starts with an empty list.

A frame reads the list written by the previous frame (the old list) and writes
the list for the next frame (the new list). An old entry whose ``cy`` is greater
than H - 3 of the current frame gets no lane, is dropped, and gives a record
with ``LOST`` and ``DROPPED`` set, depth 0 and magnitude 0.

4.3 Prediction and lanes
------------------------

For an old entry, the predicted centre is ``px = clamp(cx + drift, 0, 639)``
and ``py = cy``. Its lane accumulates every pixel (x, y) of the current frame
with ``|x - px| <= 3`` and ``|y - py| <= 3`` (section 5).

4.4 Matching
------------

Peaks are taken in raster order. A peak (x, y) matches an old entry that got
a lane when ``|x - px| <= MATCH_WINDOW`` and ``|y - py| <= MATCH_WINDOW``, and
the entry has not matched an earlier peak. Among several such entries, the
first in list order takes the peak. An entry matches at most one peak and a
peak at most one entry.

An entry stays open for matching until every peak with y <= cy + MATCH_WINDOW
has been taken, which is when the detector has passed input row
cy + MATCH_WINDOW + 2. Its lane may have closed before.

An old spot row opens for matching once it has been filled into the tracker's
row under construction, which follows the write-back of the row above it. A
peak with y >= b - ``MATCH_WINDOW``, where b is the base of the next old row
of its frame, waits until that row is open, so that it is compared with every
entry it could match. The input is held while a peak waits (section 9.3).

The write-back of a closed row with ``LANES`` measured entries and the fill of
the next old row take 201 cycles with ``LANES`` = 40 when every guide lookup of
section 7.5 is granted at once. The budget allows 240 cycles, for lookups that
the ring port's other users delay. The first peak that can
reach the next old row follows the close of the row above it by at least one
input row (320 cycles), which is the case of rows 11 apart with
``MATCH_WINDOW`` = 3. With both output sinks ready, no peak therefore waits
and the input is not held.

4.5 Entry update
----------------

Each old entry that got a lane is updated as follows, where d and m are the
depth and magnitude of this frame's measurement (section 6).

========== ========================================= ========================================
Field      Matched by peak (x, y)                    Not matched (lost)
========== ========================================= ========================================
``cx``     x                                         ``px``
``cy``     ``clamp(y, base, base + 3)``              ``cy``
``drift``  ``clamp(x - cx, -32, 31)``                ``drift``
``depth``  d                                         d
``conf``   ``min(conf + 1, 15)``                     ``conf - 1``; dropped when it reaches 0
``base``   ``base``                                  ``base``
========== ========================================= ========================================

A lost entry sets ``LOST`` in its record. One whose confidence reaches 0 also
sets ``DROPPED`` and leaves the list.

4.6 New spots
-------------

A peak that matches no entry is a new spot candidate. In raster order:

1. If y lies in the band [base, base + 3] of a spot row of the new list (an old
   row, or a row opened earlier in this frame), the candidate joins that row.
2. Otherwise, if ``|y - b| >= 11`` for the base b of every row of the old list
   and every row opened earlier in this frame, the candidate opens a new spot
   row with ``base = y``.
3. Otherwise it is untracked for spacing.

A candidate that would join or open a row is admitted only if both hold:

- the row then has at most ``LANES`` members, counting every old entry of the
  row (including those that are later dropped) and every candidate admitted to
  it before;
- N_new + N_after < 512, where N_new is the number of members of the new list
  in rows with a base at most that of the candidate's row (counted as in the
  previous item, before this candidate), and N_after is the number of old-list
  entries in rows with a greater base.

Otherwise it is untracked for capacity and opens no row. Untracked peaks are
counted in the trailer and in ``UNTRACKED_COUNT`` and give no record. An
admitted candidate becomes an entry with ``cx = x``, ``cy = y``, ``drift = 0``,
``depth = 0``, ``conf = 1`` and the row's base, and gives a record with ``NEW``
set.

Within a spot row of the new list, entries are in ascending ``cx``. Entries
with equal ``cx`` keep the order old entries first (in old-list order), then
new entries in raster order.

4.7 List ring
-------------

The list is kept as a ring of 512 entries. The old list starts at entry
``start`` and holds ``count`` entries. The new list is written from entry
``(start + count) mod 512`` on, behind the reader, which reads the old list one
spot row ahead of the pixel stream. The admission rule of section 4.6 keeps the
writer from overwriting an old entry that has not been read. The densifier also
reads the rows of the new list after they are written (section 7.5), and
section 7.7 shows that the next frame's writer never reaches a row before it
has been read. The start and count are reset to 0 by a core reset.

5. Footprint lanes and valley
=============================

5.1 Lane accumulation
---------------------

A lane holds the window of one old entry: columns px - 3 to px + 3 and rows
cy - 3 to cy + 3. For every pixel of the current frame inside the window it adds
I and Q into 21-bit sums and counts the pixel in n (at most 49). Pixels
outside the frame are not counted. The lane closes once the stream has passed
the window's last pixel, and its result (sum of I, sum of Q, n, and the tile of
(px, cy)) goes to the close arbiter. The arbiter takes one lane per cycle, the
lowest lane number first. Each lane holds its result in a register of its own
and has a pending window, loaded while the current one is open, which becomes
current with the pixel after the close. A lane whose window ends with the last
beat of a frame can therefore take the first beat of the next frame, as happens
when a spot at the bottom of one frame and a spot at the top of the next use the
same lane.

5.2 Valley estimate
-------------------

The frame is cut into tiles of 40 x 40 pixels: tile (tx, ty) = (x / 40, y / 40),
16 tiles across and ceil(H / 40) bands down (the last band may be shorter).
For every tile, the valley estimator sums I and Q of the pixels that lie in no
lane's window, and counts them (c). When a band is complete (its last row has
arrived, or the frame has ended) each of its tiles gets the means

``mean_I = sign(sum_I) * floor((|sum_I| + floor(c / 2)) / c)``, and likewise
``mean_Q``, with mean 0 where c = 0.

Each word of ``valley_memory`` (address ty * 16 + tx) holds the means of two
frames, selected by the frame's parity: bits 12:0 ``mean_I`` and 25:13
``mean_Q`` of even frames, bits 44:32 and 57:45 of odd frames. The estimator
counts the bands that each frame wrote. A band that the previous frame did not
write has means of 0, as has every tile in the first frame after a core reset.

5.3 Close and valley subtraction
--------------------------------

At close, with ``mean_I`` and ``mean_Q`` of the lane's tile from the previous
frame:

``I_c = sum_I - n * mean_I`` and ``Q_c = sum_Q - n * mean_Q``

Both fit in 21-bit two's complement.

6. Phase, magnitude and depth
=============================

6.1 Vectoring CORDIC
--------------------

The phase unit takes (I_c, Q_c) and runs the sequence below on 24-bit two's
complement x and y and a 20-bit angle z (2^20 per turn, taken modulo 2^20).

1. If I_c < 0: x = -I_c, y = -Q_c, z = 2^19. Otherwise x = I_c, y = Q_c, z = 0.
2. For i = 0 to 15, with the values of x and y from before the step:
   if y >= 0: ``x += y >> i``, ``y -= x >> i``, ``z += ATAN[i]``;
   otherwise: ``x -= y >> i``, ``y += x >> i``, ``z -= ATAN[i]``.
3. ``phase = (z mod 2^20) >> 4`` (16 bits, 2^16 per turn) and
   ``magnitude = min(x >> 4, 65535)``.

The shifts act on the resolved two's-complement values of x and y at every
iteration. A redundant form inside the unit must give exactly these results.
``ATAN[i] = floor(2^20 * atan(2^-i) / (2 * pi) + 0.5)``, which is the table below.

=== ======= === ======= === ======= === =======
i   ATAN    i   ATAN    i   ATAN    i   ATAN
=== ======= === ======= === ======= === =======
0   131072  4   10417   8   652     12  41
1   77376   5   5213    9   326     13  20
2   40884   6   2607    10  163     14  10
3   20753   7   1304    11  81      15  5
=== ======= === ======= === ======= === =======

6.2 Depth
---------

With f the effective ``MOD_FREQ_KHZ`` of the frame, the unambiguous range in
0.25 mm units is ``R = floor(599584916 / f)`` (the speed of light over twice
the frequency), and

``depth = (phase * R + 2^15) >> 16``

which rounds half up. R is computed once per configuration.

7. Densifier
============

7.1 Grid and spot rows
----------------------

The dense map has 160 x H/4 points. Point (gx, gy) lies at pixel
X = 4gx + 2, Y = 4gy + 2, and its guide value is G(gx, gy).

The densifier uses the spot rows of the new list, in order, and within each row
only the entries that were matched in this frame (the measured spots, with
``measured`` set), with their new ``cx``, ``cy``, this frame's depth d, and the
guide value g = G(cx >> 2, cy >> 2) from the entry's ``guide`` field. A row
with no measured spot is skipped. The rows that remain are D_0 to D_(K-1), with
bases Y_0 < Y_1 < ...

7.2 Bands and the four spots
----------------------------

Point (gx, gy) belongs to

- the band above D_0 if Y < Y_0, which uses D_0 alone,
- band k (between D_k and D_(k+1)) if Y_k <= Y < Y_(k+1),
- the band below D_(K-1) if Y >= Y_(K-1), which uses D_(K-1) alone.

In each row used, the left spot is the last spot with ``cx <= X`` and the right
spot is the first with ``cx > X``. If one side has none, the other spot stands
for both. A band between two rows uses the left and right spots of each row. A
band with one row uses its left and right spots twice. If K = 0, every point of
the frame has the depth ``FILL_DEPTH``.

7.3 Weights and normalization
-----------------------------

For each of the four spots i at (x_i, y_i) with depth d_i and guide g_i:

- ``dist_i = |X - x_i| + |Y - y_i|``
- ``wpos_i = floor(2048 / (min(dist_i >> 3, 63) + 8))`` (256 down to 28)
- ``wamp_i = 16 - |G(gx, gy) - g_i|`` if the point's bin is kept, else 16
- ``w_i = wpos_i * wamp_i``

and the point's depth is

``depth = floor((sum(w_i * d_i) + floor(sum(w_i) / 2)) / sum(w_i))``

which rounds half up.

7.4 Guide ring and retention
----------------------------

The guide bins are held in ``guide_strip_0`` and ``guide_strip_1`` used as one
ring of 51 bin rows. A bin row is 160 4-bit bins, ten words (bin 16j + k in
bits 4k + 3 : 4k of word j). Ring slot s uses words 10s to 10s + 9 of the
512-word pair (``guide_strip_0`` holds words 0 to 255).

A point's bin is kept if its bin row gy is at most 24 bin rows above the bin row
of its band's lower limit: gy >= (Y_(k+1) >> 2) - 24 for band k and for the band
above D_0 (with Y_0), and gy >= H/4 - 25 for the band below the last row and for
a frame with K = 0. A bin row is freed once its grid row has been sent.

A bin row that no band can keep is dropped as soon as that is known. While
the lower row of the band being waited for is still unknown (section 7.5), the
oldest held bin row is dropped when all 51 slots are full. That row is more
than 50 bin rows above the newest, and the lower row is written back, and so
queued, within a few bin rows of its base, so the dropped row lies more than 24
bin rows above any lower limit still possible and could never be kept. Without
this rule a single spot row at base 300 would fill the ring with bin rows 0 to
50, which nothing frees before that row is written back, and the input would
stop for good.

The ring holds the input once 50 slots are taken while the band being sent
has a known lower row, since its oldest row can then not be dropped. The ring
then holds the bin rows from the grid row being sent on, or from
(Y_(k+1) >> 2) - 24 on if that is later. The input therefore stops within about
51 bin rows (204 input rows) below the grid row being sent, and for a band of
more than 24 bin rows within about 107 input rows below its lower row. Both
counts run on into the next frame.

With both output sinks ready the ring does not hold the input. Until the sweep
of a band reaches its kept rows, the ring holds those rows, the rows of the
frame below them and the bin rows of the next frame that arrive meanwhile. The
most is held when a band of nearly the whole frame is sent at the slowest sweep
of section 7.6 after its lower row is loaded at the end of the frame. Over the
cases of section 7.6 the ring holds at most 42 of its 51 rows (measured rows at
2 and 471 of a 480-row frame with ``MATCH_WINDOW`` = 3).

The tracker's writer also reads the ring, to take the guide value of each
measured entry that it stores (section 7.5).

7.5 Row queue
-------------

The densifier reads the measured spot rows from the spot list. The tracker's
writer stores every row of the new list as described in section 4.7, and once
the last entry of a row with at least one measured entry is stored, it pushes
a row descriptor into the densifier's row queue. A row without a measured entry
is not pushed. Once every row of a frame is stored, the writer pushes a
frame-end marker. The queue holds ``ROW_QUEUE`` entries, descriptors and
markers together, in the order pushed. The fields of an entry are listed below.

========== =============================================================
Field      Meaning
========== =============================================================
marker     1 for a frame-end marker, 0 for a row descriptor
parity     parity of the entry's frame
base       base row of the spot row
first      list index of the row's first entry, 0 to 511
count      entries of the row, 1 to ``LANES``
========== =============================================================

The writer pushes without waiting while the queue has room. When the queue is
full, the writer waits with the descriptor or marker, and the tracker holds the
input behind it (section 9.3). With both output sinks ready the queue does not
fill (section 7.6).

The writer stores G(cx >> 2, cy >> 2) in the ``guide`` field of each measured
entry. It asks the densifier for these values during the rank pass of the
row's write-back, at most one a cycle, and keeps each returned value by
element until the entry is stored. The densifier reads the values through the
ring's read port at the lowest priority, after the bin writes and the point
reads of a band, and returns them in the order asked. At most
``GUIDE_LOOKUPS`` = 4 lookups are on their way, all of which the densifier
holds without stopping its pipeline. With the port free, a value returns 7
cycles after the writer's request, so the rank pass asks for 4 values every 7
cycles. The store of a measured entry waits only while its value has not
returned.

If the bin row is not complete yet, which can happen with ``MATCH_WINDOW`` =
0, the lookup waits for it, and so do the lookups behind it. The bin row holds
the spot's own pixel row, so it is among the newest bin rows, and no band that
could free it starts before the row is loaded, so the ring still holds it.

The densifier has two row buffers. When a buffer is free and the head of the
queue is a row descriptor, the densifier loads the row. It reads the ``count``
entries from ``first`` on, one a cycle, writes the measured ones with their
guide values into the buffer, and then removes the descriptor. The reads use
the port of the list memories at the lowest priority, after the tracker's
reader, look-ahead and writer, and the read data is registered at the tracker
before it goes to the densifier. A load of n entries takes n + 4 cycles when
every read is granted. The derivations below allow n + 4 + 2 x ``LANES``
cycles (76 cycles with ``LANES`` = 24), for the reader's fill of one row and the
writer's stores of one row.

A band starts only once its lower limit is known. The lower row of a band is
known once it has been loaded. The bottom of the frame, which is the lower limit
of the frame's last band, is known once the frame-end marker is at the head of
the queue, that is once every row of the frame has been loaded. The marker
leaves the queue as soon as it reaches the head, and the densifier keeps the
frame's bottom known until the frame has been sent. A frame's last band
therefore never starts while a row of the frame is still queued, and the next
frame's first row can be loaded while that band is sent. A frame's top band uses its first row alone and
starts once that row is loaded.

7.6 Queue depth
---------------

A grid row takes 2 cycles to start, and then sends its 160 points at one a
cycle while the sweep of each row keeps its left and right spots. The sweep
steps over one spot a cycle, so a spot that lies in the interval
(X, X + 4] after another spot of the same row costs one more cycle. The two rows
of a band step together, and an interval with k_upper and k_lower spots costs
max(k_upper, k_lower) - 1 cycles. A grid row whose bins are kept also waits
2 cycles for its first guide word.

Two peaks are at least 3 pixels apart in x or y (section 3.1), and a measured
entry has cy = clamp(y, base, base + 3) for a peak row y within
``MATCH_WINDOW`` of the band. One row can therefore place
2 x (floor((3 + 2 x MATCH_WINDOW) / 3) + 1) spots in one interval, at its first
and last column. The slowest sweep packs both rows of a band this way, with
``LANES`` spots each, in intervals that the other row leaves empty. Its cycles
per grid row are listed below.

============== ============ =========== ============ ==============
MATCH_WINDOW   Spots in an  Extra       Grid row     Kept grid row
               interval     cycles      cycles       cycles
============== ============ =========== ============ ==============
0 or 1         4            36          198          200
2              6            40          202          204
3              8            42          204          206
============== ============ =========== ============ ==============

A descriptor is counted from its push until its load ends, and a marker until
its frame's last band starts, which is longer than the queue holds it. Rows are
pushed at the end of input row
base + 5 + ``MATCH_WINDOW`` at the earliest, or at the frame's last beat, and
input arrives at 320 cycles a row. The waiting entries were counted with a
model of the densifier at the grid row level (``model/row_queue.py``, which
also checks the figures below), over H from 16 to 480 in steps of 4 and every
``MATCH_WINDOW``, for the two kinds of frame sequence below. A clustered row
holds ``LANES`` spots packed as above.

- Frames of equal height, back to back. The first has clustered rows at 2 (or
  none) and at a base b within H/4 + 24 rows of the bottom, then a row every
  11 rows to the bottom. The next ones have a row every 11 rows from a base of
  2 to 12, with 1 spot or as many as the list allows.
- A frame of 448, 464 or 480 rows of the same kind, with b within 96 rows of the
  bottom, followed by frames of any other height. The two-frame rule of section
  9.3 can then hold the input.

Rows are pushed with no delay after their close, and loads take their full
allowance, which both make rows wait longer.

The queue fills most when a band of nearly the whole frame becomes ready late
in the frame. The band is then sent for about 75 input rows while the frame's
last rows, its marker and the next frame's rows are pushed. The worst counts
are listed below.

======================================================= =========
Case                                                    Waiting
======================================================= =========
Equal heights, H = 16, 32, 64 and 96                    2
Equal heights, H = 128 and 160                          3
Equal heights, H = 240                                  4
Equal heights, H = 320                                  6
Equal heights, H = 400 and 440                          7
Equal heights, H = 480, rows at 2, 466 and 477, then    8
rows every 11 from 2
480 rows with rows at 2 and 477, then frames of 72      9
rows with rows every 11 from 2
Review fault N2, rows at 10, 300, 311, 322 and 333      3
======================================================= =========

``ROW_QUEUE`` is set to the worst count plus three, 12 entries. Rows of a frame
are pushed about 11 input rows (3,520 cycles) apart, so the spare entries
cover a band or a load that takes several thousand cycles longer than allowed
here. A change of ``LANES``, of the sweep or of the loads must repeat the
count.

7.7 Retention of queued rows
----------------------------

The entries of a queued row must not be overwritten before the row is loaded.
Only the next frame's writer can reach them, because the frame after that
starts only once this frame has been sent (section 9.3).

The admission rule of section 4.6 keeps, for every base b', the entries of the
next frame's list in rows with a base of at most b' together with this frame's
entries in rows with a greater base at 512 or fewer. The next frame's rows with
a base of at most b' therefore overwrite only this frame's entries in rows with
a base of at most b'. An entry of a queued row at base b can be overwritten only
by a row of the next frame with a base of b or more, which is stored no earlier
than 320 x (b + 3) cycles after that frame's first beat.

With both output sinks ready, that first beat comes after this frame's last
beat and after the last dense beat of the frame before (section 9.3). From then
on the densifier sends only this frame, whose rows have all been pushed but the
last, and it loads the row at b after at most the grid rows above b and one
load per band above b. At the cycles of section 7.6 that takes less than
60 x b + 600 cycles, well within 320 x (b + 3). Over the cases of section 7.6
the least time between a load and the earliest store into its row is 2,703
cycles.

With an output sink holding ``tready`` low, the densifier stops in the band that
it sends, whose lower row is loaded, and the rows still queued lie below that
band. The guide ring then stops the input within about 204 input rows below the
grid row being sent (section 7.4). For the next frame's writer to reach an entry
of a queued row R, by the admission rule as above, the entries from R to the
end of this frame's list and the next frame's entries up to the one being
stored must number more than 512. With ``LANES`` = 24 they fill at least 22
rows, which are at least 11 input rows apart within a frame and 5 apart across
the frame boundary, so the row being stored lies at least 225 input rows below
R and is stored 5 rows later still. The input stops before that. If the
densifier stops in a frame's last band, every row of the frame is loaded, and
the next frame's rows are safe because the frame after it cannot start. A
larger ``LANES`` must repeat this count.

Two assertions of the RTL, on in every bench run, stop the run if an entry is
pushed into a full queue and if the writer stores into an entry of a row that
is queued and not yet loaded.

7.8 Dense output
----------------

Grid rows are sent in order, 40 beats each. A beat holds four points gx = 4j
to 4j + 3 of one grid row, point 4j in bits 15:0. ``m_dense_tlast`` marks the
last beat of a grid row, and ``m_dense_tuser`` the first beat of a frame.

8. Configuration
================

8.1 Effective values
--------------------

The configuration registers are listed in the interface document. The core
uses them with these limits: H = clamp(FRAME_HEIGHT with bits 1:0 cleared,
16, 480), f = clamp(MOD_FREQ_KHZ, 10000, 300000).

8.2 Frame configuration
-----------------------

The core holds three copies: the next configuration (loaded by a commit or a
refresh, section 10) and the configuration of the frames of each parity. At the
first beat of a frame of parity p, the copy of parity p takes the next
configuration. Every unit uses the copy of the frame its data belongs to, so a
frame's trailing work (last lane closes, last band, list write-back, trailer)
always uses its own configuration.

The first frame after a core reset has parity 0. The frame number counts
frames from 0 after a core reset, modulo 2^16.

9. Outputs
==========

9.1 Spot records
----------------

Records of a spot row are sent once the row has been written back, in new-list
order, followed by the row's dropped entries in old-list order. Old entries
whose ``cy`` exceeds H - 3 are reported when their row's turn comes. The record
format is given below.

========= ============== ==================================================
Bits      Field          Meaning
========= ============== ==================================================
9:0       ``x``          ``cx`` after the update (as read if it had no lane)
18:10     ``y``          ``cy`` after the update
34:19     ``depth``      this frame's depth, 0 for a new spot
50:35     ``magnitude``  this frame's magnitude, 0 for a new spot
54:51     ``conf``       confidence after the update (0 when dropped)
55        ``NEW``        admitted in this frame
56        ``LOST``       not matched, or had no lane (section 4.2)
57        ``DROPPED``    removed from the list
61:58     reserved, 0
63:62     type           0
========= ============== ==================================================

Every frame ends with one trailer, which carries ``m_spot_tlast``:

========= ================ ================================================
Bits      Field            Meaning
========= ================ ================================================
15:0      frame number     section 8.2
26:16     records          spot records of the frame, 0 to 1024
36:27     untracked        untracked peaks, saturating at 1023
40:37     errors           bit 37 ``ROW_LENGTH``, 38 ``FRAME_SYNC``,
                           39 untracked for capacity, 40 for spacing
61:41     reserved, 0
63:62     type             1
========= ================ ================================================

9.2 Latency of a frame's last outputs
-------------------------------------

With both sinks ready, the last dense beat and the trailer of a frame of H rows
leave within 54 x H + 2,000 core cycles after the later of its own last beat
and the previous frame's last dense beat (27,920 cycles for 480 rows, 3,728 for
32 rows). A short frame that follows a tall one can therefore end later than
its own bound counted from its last beat.

In the worst case the whole grid of the frame waits for a spot row at its
bottom and is then sent at the slowest sweep of section 7.6, at most 206 cycles
a grid row, or 51.5 cycles per input row. The fixed part covers the last row's
measurements and its write-back with the guide lookups (allowed 400 cycles),
its load (76 cycles), the band starts and the point pipeline. The model of
section 7.6 finds at most 51 x H + 540 cycles, 25,020 for rows at 2 and 475 of
a 480-row frame with ``MATCH_WINDOW`` = 3, so the bound leaves 2.5 cycles per
row and about 1,450 cycles to spare.

The bound holds unchanged at the 1200 MHz grade. It is counted in core cycles,
and release 1.3 adds no pipeline stage (section 9.4), so its derivation stands
as written. In time it is 54 x H + 2,000 cycles of 0.8333 ns, about 23.3 us
for 480 rows.

The bound of releases 1.0 and 1.1, 40 x H + 2,000 cycles, took one point per
cycle. With rows at 2 and 477 of a 480-row frame and clustered spots, the last
outputs leave about 24,300 cycles after the last beat (25,000 with
``MATCH_WINDOW`` = 3), against its 21,200.

9.3 Backpressure
----------------

``s_pixel_tready`` is low during a core reset, until the first configuration
refresh after it is complete, and while ``CTRL.ENABLE`` (synchronized) is low
between frames. Once a frame has started it continues to its last beat even if
``ENABLE`` falls. Otherwise ``s_pixel_tready`` falls only in the cases below.

- An output FIFO, the guide ring or the densifier's row queue would overflow.
  For the row queue, the tracker's writer waits with a row or a frame-end
  marker and the input waits behind it (section 7.5). Each of these happens
  only while an output sink holds ``tready`` low.
- A peak waits for the next old spot row to open for matching (section 4.4).
  This also happens only while an output sink holds ``tready`` low.
- At the first beat of a frame, the trailing work of the frame two before it
  is still running.
- For one cycle at a frame's last beat, when the source paused before that
  beat and the next frame could not start at once (``ENABLE`` low, its
  refresh running, or the case above). Ready is registered, so while the
  beat before the last is taken the block cannot tell whether the last beat
  follows in the next cycle. No beat is lost.
- For one cycle after a frame's first beat, when the synchronized ``ENABLE``
  falls as that beat is taken (a register reset does the same, since it
  clears ``ENABLE``); the frame then continues to its last beat. The port is
  sampled in a register, so the block counts a beat in the cycle after it is
  taken, and in the cycle of the first beat it does not yet hold the frame as
  started: its ready follows the start condition, which falls with
  ``ENABLE``. No beat is lost.

By the bound of section 9.2, the case of the trailing work at a frame's first
beat needs the tail of the frame two before to outlast the frame between,
which never happens for frames of equal height (54 x H + 2,000 < 320 x H for
every H of at least 16). With ``ENABLE`` high, both sinks always ready and
frames of equal height, ``s_pixel_tready`` therefore stays high, and the row
queue holds at most 8 of its 12 entries (section 7.6).

9.4 Unit latency
----------------

Each unit is a pipeline of register stages, and its latency is the number of
core clock edges from a value at its input to the register or memory that
holds its result. The fixed depths are listed below, with the stages that
make them up.

================ ================================= ====== ==============================================
Unit             Path                              Cycles Register stages
================ ================================= ====== ==============================================
tap combiner     pixel port to beat                3      port sample, I and Q, amplitude
peak detector    beat to peak and finished row     4      line buffer read, past rows, window, peak
peak detector    beat to guide bin word            6      line buffer read, past rows, window, column
                                                          sum, bin sum, bin word
lane array       beat to lane sums                 5      input, centre, group copy, hit flags, sums
lane array       beat to valley coverage           5      input, centre, three delay registers
lane array       window's last beat to close       9      input, centre, group copy, pass flag, close,
                                                          close load, result, grant, close register
footprint lane   window's last beat to result      4      pass flag, close, close load, result
valley estimator close to corrected sums           4      tile word read, mean, product, difference
valley estimator tile's last beat to its means in  19     free samples, tile sum, divider load, 12
                 ``valley_memory``                        divider steps, merge, word read, capture,
                                                          write
CORDIC           corrected sums to phase and       17     pre-rotation, 15 iterations, output register
                 magnitude                                with the 16th iteration
depth scale      phase to depth                    2      partial products, sum and rounding
spot tracker     peak to the row under             6      event queue, distances, match, element data,
                 construction                             write, element
spot tracker     depth to the row under            2      measurement register, element
                 construction
spot tracker     list read to lane load            3      list memory, look-ahead entry, load
spot tracker     list read to the row under        4      list memory, entry, element data, element
                 construction (row fill)
spot tracker     write-back index to sorted        5      index, element and key, ahead flags, rank,
                 position                                 position table
spot tracker     write-back index to record and    3      index, element, output stage
                 list store
spot tracker     list read for the densifier       2      list memory, row read register
densifier        point to weighted sums            4      distance steps and guide similarity, weights,
                                                          products and weight sum, numerator
divider          weighted sums to point depth      8      two quotient bits a stage
dense output     beat to port                      1      port register
spot output      record to port                    1      port register
================ ================================= ====== ==============================================

A peak at (x, y) is counted from the beat that holds pixel (x + 2, y + 2), the
last of its window, and a guide bin word from the beat that completes its 16
bins. The densifier sends a beat with the depth of its fourth point, and the
beat reaches the dense port 13 cycles after that point enters the point
pipeline. Along the measurement path a lane's depth reaches its entry in the
row under construction 34 cycles after the last beat of its window leaves the
tap combiner (9 + 4 + 17 + 2 + 2), when no other lane waits at the close
arbiter.

Some units also wait on data or on a shared port, and these waits come on top
of the depths above.

- The close arbiter adds one cycle for each lower lane whose result waits. A
  window that ends with the frame's last beat closes one cycle sooner, since no
  pass flag is needed.
- The valley estimator writes a tile's means one cycle later for each close
  that takes the memory port in the cycle of the word read or of the write.
- The matcher takes one event a cycle from its queue, and a peak waits a
  cycle for each peak or finished row ahead of it. A peak that can reach the
  next old row also waits until that row is open (section 4.4).
- The list memory's port serves the row fill, the look-ahead, the write-back
  and the densifier's reads in that order, and each waits while an earlier one
  holds the port. A lane load also waits for its lane to be free, and the
  write-back of a row waits for the row to close and for every measurement of
  it.
- The rank pass of the write-back waits while four guide lookups are on
  their way, and the store of a measured entry waits until its guide value
  has returned (section 7.5). Every stage of the write-back waits while the
  spot output does not take a record or the port does not grant a list store.
- The densifier's point pipeline and divider stop together while the dense
  output holds its beat, and points enter them as the sweep of section 7.6
  allows.
- The spot output passes a record straight to its port register when its
  FIFO of two records is empty and the port is free, and queues it otherwise.

These latencies are unchanged in releases 1.3 and 1.3.1, because no
register stage was added to these paths, and they hold at both speed grades.

10. Clock domains and resets
============================

10.1 Domains
------------

The register file is in the ``reg_clk`` domain and everything else in the
``core_clk`` domain. Each reset pin is sampled by a two-flop synchronizer of its
domain, so the domain's flops take their reset values at the third rising
clock edge after the pin falls, and leave reset at the third edge after it
rises. A register access sampled just before that edge can still be
acknowledged in the first cycle of the reset.

10.2 Core reset alone
---------------------

A core reset clears the pixel pipeline, lanes, tracker, list (count 0), valley
band counts, densifier and output FIFOs, and abandons the frame in progress
without a trailer. The register file keeps its values. After the reset the core
performs a configuration refresh before its first frame, and the first frame is
number 0 with an empty list and zero valley means. A status snapshot in flight
to the register side is not changed.

10.3 Register reset alone
-------------------------

A register reset returns every register to its default and clears the sticky
errors. ``ENABLE`` is 0 after it, so the core finishes the frame in progress with
the configuration it holds, and then idles. The register port stays silent
(``reg_ack`` low) during the reset and for three ``reg_clk`` cycles after the
domain leaves reset (the third rising edge after ``reg_rst_n`` rises), so a
request that waited is acknowledged in the fourth. The staging
copy is not reset at once: it keeps its value until the quiet period ends and
then takes the default configuration. ``acknowledge`` is low from the reset on
and rises only after that, so a capture by the core that has begun reads a
stable copy, and a request that the core holds through the reset fetches the
defaults. A reset pin must be held low for at least two cycles of its
domain's clock.

10.4 Configuration handshake
----------------------------

The core fetches the staging copy through a four-phase handshake of two
levels, each passed through a two-flop synchronizer: the core raises
``request``, the register side raises ``acknowledge``, the core captures the
staging copy into the next configuration and lowers ``request``, and the
register side lowers ``acknowledge``. The staging copy does not change while
``acknowledge`` is high, and a commit does not change it while the
synchronized ``request`` is high either. The core fetches

- a refresh, after every core reset and on every rise of the synchronized
  ``ENABLE``, before it raises ``s_pixel_tready``;
- a commit, whenever the synchronized commit-pending level is high and no
  fetch is in progress.

``CTRL.COMMIT`` sets ``STATUS.COMMIT_BUSY``. If no handshake is in progress
it freezes the registers into the staging copy at once and raises the
commit-pending level. If a handshake is in progress (a refresh, or the request
level of a core that has not yet been reset with its clock running), the
freeze and the level wait until ``acknowledge`` and the synchronized
``request`` are both low, so the frozen copy holds the register writes made
until then. Commit-pending falls once ``acknowledge`` is high for the commit's
fetch and the synchronized ``request`` has fallen, that is once the core holds
the copy, so the core never sees it high after the fetch. ``COMMIT_BUSY`` reads
1 from the commit until commit-pending falls. A commit
is refused, setting ``ERRORS.COMMIT_REFUSED`` and changing nothing else, only
while ``COMMIT_BUSY`` is set, which software can read. A commit applies to the
first frame whose first beat comes after its handshake. A write of ``CTRL`` with
both ``COMMIT`` and ``ENABLE`` set freezes the staging copy in the same cycle as
``ENABLE`` rises, so the refresh that ``ENABLE`` starts reads the new copy.

10.5 Status crossing
--------------------

At the end of every frame (its trailer) the core loads a status snapshot: frame
number, records, untracked peaks, list count and the frame's errors. The
snapshot crosses to the register side through a four-phase handshake like the
one above and is held until acknowledged. A snapshot that is ready while one is
in flight waits and then sends the newest values.

10.6 Clock gating
-----------------

The registers of the core domain clock behind gates (the wrapper
``clock_gate``, an integrated clock gate whose test enable is ``scan_en``), so
that a unit without work stops its clock. Pipeline data registers load behind
the valid bit of the stage before them. The element registers of the lanes,
spot rows, densifier rows and the sorter's table hang behind a gate of their
unit, whose enable covers theirs. The control flags of each unit hang behind
a control gate whose enable is the OR of the events that write them, or, for
a flag that is written in every cycle, the compare of its next value with
the current one. Synthesis adds a gate for each enable of four bits or more
that no instantiated gate covers.

With the clock running and no input, the core domain's registers that still
clock are the two stages of its reset synchronizer and of its four level
synchronizers, and four single valid bits of the lane array, the spot row
and the sorter. The register file and its synchronizers clock on
``reg_clk``.

10.7 Clock tree
---------------

The core clock enters at the north edge and drives one balanced tree, with
the clock gates as its sinks and a tree of their own below each gate. The
clock tree builder balances it within a skew bound of 26 ps, the 30 ps bound
of release 1.2 scaled to the period of 0.8333 ns. Two kinds of gate are hung
on an earlier level once the tree is built. The nine SRAM gates are hung
where their SRAM is clocked about 50 ps before the flops at SS, so that the
SRAM inputs need few hold buffers and the read path gains the same. The gate
of the tap combiner's sample registers, which capture the pixel stream, is
hung where they clock about 20 ps before the mean arrival at SS, since the
stream inputs are timed from that mean with a minimum input delay of 0. The
port registers, these included, keep their clock arrivals near the mean
arrival, within the port skew window of 5% of the period (41.7 ps at
0.8333 ns). The scan chains of each clock are cut from one walk along the
tree, so that a shift link mostly joins two leaves of one parent and needs no
hold buffer.

The bound is not the skew of the routed tree. The clock tree builder holds
its own estimate of the tree at the time it builds it (17.7 ps in release
1.3) to the bound and lets the routing's estimated addition (22.8 ps) pass,
and the gates hung earlier after the tree add their lead on purpose. In the
routed and recovered layout of release 1.3 (run record 018, ``make
clock-skew``) the flops' nominal clock arrivals at SS spread over 48.5 ps.
Inside each of the 447 gated subtrees they spread by at most 19.1 ps; the
rest lies between the subtrees' mean arrivals, which range from 257.0 ps
at the tap combiner's sample gate, hung early on purpose, and 269.8 ps at
the next one to 302.9 ps. The excess over the bound is therefore the spread
between gated branches that routing adds after the tree is balanced, not
skew inside a branch. The sign-off clocks check judges the port registers
against the port skew window.

A chain of buffers that feeds one clock gate alone is moved below the gate
once the tree is built, so that it toggles only while the gate is open. The
trunk above the gates, which toggles in every cycle, then holds 102
buffers (``make clock-trunk``).

10.8 Speed grades
-----------------

The block has two speed grades, which differ only in the period of the core
clock. The RTL, its latency, the rate of two pixels a cycle, the pins and the
outline are the same at both. One layout serves both grades. It is closed at
1200 MHz and signed off at 1200 MHz and at 1066.67 MHz. The core clock
period of each grade is set in one place, from which the modes, the layout
flow and the bench of that grade take it.

The clocks, uncertainties, derates and port budgets of the two grades are
listed below.

======================================= =================== ===================
Constraint                              1066.67 MHz         1200 MHz
======================================= =================== ===================
Core clock period                       0.9375 ns           0.8333 ns
Register clock period                   5 ns                5 ns
Setup uncertainty, core clock           28 ps               28 ps
Setup uncertainty, register clock       150 ps              150 ps
Hold uncertainty, both clocks           8 ps                8 ps
Derate, standard cells and nets         5%                  5%
Derate, SRAM                            10%                 10%
Stream ports                            330 ps              330 ps
Register port                           2.5 ns              2.5 ns
Other ports                             30% of the period   30% of the period
Scan shift period, both clocks          10 ns               10 ns
Every port in scan shift                30% of the period   30% of the period
======================================= =================== ===================

The derates make late paths slower and early paths faster by the figure
given. The SRAM has a typical view only, so its delays take twice the derate
of the standard cells at every corner. The port budgets are external delays
with a minimum of 0. The stream ports are those of the pixel, spot and dense
streams, and their 330 ps are measured from the mean clock arrival at the
port registers.

10.9 Timing budget at 0.8333 ns
-------------------------------

At 0.8333 ns the time left for logic and wire depends on the kind of
endpoint, and each endpoint class is screened against a separate budget. The
budgets for setup at the SS corner are listed below.

=================== ============================================================
Endpoint class      Logic and wire
=================== ============================================================
register            about 650 ps from register to register
SRAM input          about 575 ps
clock-gate enable   about 650 ps less the gate's lead on its flops, which is up
                    to about 150 ps
stream output       about 475 ps from the mean clock arrival at the port
                    registers to the pin
stream input        about 450 ps from the pin, less the lead of the capturing
                    register on the mean clock arrival
=================== ============================================================

A path between two registers has about 650 ps. That is the period less the
28 ps setup uncertainty, about 25 ps of scan-flop setup and about 60 ps from
clock to output, and less again by the 5% derate on the path.

An SRAM input has about 575 ps, because the SRAM clocks come about 45 to
57 ps before the flops (section 10.7) and the SRAM needs 50 ps of setup.

A clock gate's enable has less again. A gate's clock arrives ahead of the
flops that it feeds by the delay of the subtree below it, and the clock tree
builder reports gates up to about 150 ps before the last register. The enable
must settle before that earlier edge, and an enable computed in a deep cone
is therefore a separate endpoint class. An example is the enable of the list
memories' gates, which comes from the tracker's four-way priority over the
list memory port (section 9.4).

A stream output must reach its pin within about 475 ps of the mean clock
arrival at the port registers, the period less the 330 ps outside the block
and the 28 ps uncertainty. The time is counted from that mean arrival and not
from the ideal clock edge, because the port budgets are defined against it.
Hanging the port registers early to gain time would break the port skew
window of 5% of the period (41.7 ps).

A stream input has the period less the 330 ps outside the block, the
uncertainty and the setup of its register, about 450 ps from the pin. The
tap combiner's sample registers clock about 20 ps before the mean arrival
(section 10.7), and that lead comes out of the same time.

The two modes time the block as follows. The functional mode holds
``scan_en`` at 0, so every scan flop loads its functional input and no path
from ``scan_en`` is timed. The shift mode runs both clocks at 10 ns and
leaves ``scan_en`` free. Every register is then clocked, those behind the
clock gates included, and the functional and scan inputs of every flop are
timed, as are the paths from ``scan_en`` to every scan flop's enable and
every clock gate's test enable, with 30% of the period (3 ns) as input delay.
A constant 1 on ``scan_en`` would make each gate's clock arc constant in the
timer and leave the registers behind it without a clock.

The layout flow times the paths from ``scan_en`` with 8 core cycles
(6.67 ns) for setup, and checks their hold at the launching edge.
``scan_en`` is held low in functional operation and changes only while both
clocks run at the shift period, where the shift mode allows 7 ns to the
capturing edge. Because the 8 cycles stay inside those 7 ns, the layout does
not count on more time than sign-off grants.

11. Size
========

11.1 Planned size
-----------------

The block is planned at about 56,000 placed cells with ``LANES`` = 24, besides
the nine SRAMs. Cells are counted in the placed layout, after placement and
its repair and before the clock tree, without taps, end caps, fill, decap and
SRAMs. The size check holds the placed count within 10% of this figure.

The figure comes from the placed layout built at commit 4ef13a8, which holds
56,018 cells. Its RTL and flow are those of record 012. The first estimate of
about 52,000 placed cells was corrected to it because the design exceeded that
estimate with ``LANES`` at its lower bound, and in that case the review of the
plan (fault R8) has the plan corrected rather than the design padded or cut.
The layout of record 015 (release 1.0, RTL of commit 25d5b30, whose spot
tracker reads every row array within its end) holds 55,326 placed cells,
1.2% below the plan.

Release 1.2 adds the densifier's row queue and its loads, the writer's guide
lookup and the two entry fields of section 4.1 within a budget of about 2,000
placed cells. The change adds 535 registers: 390 in the queue and the
densifier's loads, 41 in the guide lookup, 54 in the list reads beside the
list memories and 50 in the writer. The guide fetch of the densifier's row
buffers goes, with its 192 stored guide values. The layout of record 017
(release 1.2) holds 56,337 placed cells, 0.6% above the plan, and the
planned size stands. Against release 1.0 the densifier and the spot tracker
hold 673 cells more, and the other units 338 more from the placement's
repair. The tables below are measured on it.

The clock tree and the hold repair add cells after placement, which the
planned size leaves out. The routed layout of record 017 holds 58,226 cells,
among them 1,355 clock-tree buffers and 600 hold buffers, after the recovery
stage has removed the hold buffers that the extracted layout does not need.

Release 1.3 plans the size anew from its trial: the RTL of release 1.2
placed and repaired at 0.8333 ns on the released floorplan holds 56,234
cells (run record 018, section 1), so the plan is about 56,200 placed cells,
within 10%. The RTL does not change, but the faster clock moves the
placement's repair, which sizes and buffers more paths, so the plan follows
the trial rather than release 1.2's 56,337. The layout of release 1.3 is
placed from the same synthesis and holds the same 56,234 cells, 0.1% above
the plan (``make check-size``). Routed and recovered, it holds 57,470
cells, among them 1,134 clock-tree buffers and 612 hold buffers. The
repairs of release 1.3.1 add logic to the spot tracker and the densifier,
and its layout holds 57,785 placed cells, 2.8% above the plan (run record
019).

11.2 Size by unit
-----------------

Synthesis flattens the design and keeps hierarchical names only for
registers, the clock gates of the RTL and SRAMs. Every other cell is counted
in the unit that holds most of its loads, traced back from these cells
through the unnamed ones. A tie goes to the unit of the cell's
drivers, and so does a cell that drives output ports alone. The logic of the
top level is therefore counted in the units that it feeds. In the measured
layout 606 cells drive loads in more than one unit.

The placed cells of each unit of release 1.2 are listed below. Run record
018 gives those of release 1.3, whose placement at 0.8333 ns differs from
these by at most 4.7% in any unit (the CORDIC, 5,723 cells) and by 0.2% in
all.

================ ============================================== ====== ========= ======
Unit             Content                                        Cells  Registers Share
================ ============================================== ====== ========= ======
lane array       24 footprint lanes, pixel broadcast, close     16,998     4,778  30.2%
                 arbiter
densifier        row queue and loads, two spot-row buffers,     12,092     3,306  21.5%
                 point weights, divider, guide ring control
                 and lookup
spot tracker     list reader, matcher, spot row, sorter,         9,320     2,781  16.5%
                 writer, list reads for the densifier
CORDIC           16-iteration vectoring CORDIC                   5,468     1,209   9.7%
valley estimator tile sums and means, subtraction at close       4,747     1,512   8.4%
peak detector    5x5 maxima, line buffer control, guide bins     3,307       934   5.9%
configuration    register file, range divider, configuration     1,485       569   2.6%
                 copies, synchronizers
outputs          spot record FIFO, dense stream port             1,144       334   2.0%
tap combiner     pixel input, framing, I, Q and amplitude          948       325   1.7%
depth scale      depth from phase and range                        828       102   1.5%
total                                                           56,337    15,850   100%
================ ============================================== ====== ========= ======

11.3 Size by cell class
-----------------------

Every flip-flop is a scan flop whose scan multiplexer is inside the cell, so
scan adds no multiplexers of its own, only the buffer tree of ``scan_en``. The
kit's scan flop has an inverted output alone, and synthesis keeps the stored
polarity of every register so that each register pairs with the RTL in the
equivalence proof and at sign-off. A register whose true value is read
therefore drives an inverter.

The placed cells of each class are listed below.

========================= ====== ===== ===================================================
Class                     Cells  Share Content
========================= ====== ===== ===================================================
registers                 15,850 28.1% scan flops
register output inverters  7,688 13.6% inverters driven by a register output
clock gates                  464  0.8% gates of the RTL and those added by synthesis
scan enable buffers          640  1.1% buffer tree from ``scan_en`` to the flops and gates
port and repair buffers    2,118  3.8% port buffers and the placement's repair of slew,
                                       load and timing
logic                     29,577 52.5% gates of synthesis, tie cells, and gates that the
                                       timing repair of placement rebuilt
total                     56,337  100%
========================= ====== ===== ===================================================
