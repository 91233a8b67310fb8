.. ============================================================================
.. 014_hold_causes.rst
.. Causes of the hold buffers, and one run on them
.. ============================================================================

===============================
014 Hold buffers at their cause
===============================

1. Classes
==========

The routed layout of record 012 holds 3,146 hold buffers. Each buffer chain
was traced forward to the pin it feeds, and the worst hold path into that
pin was read at FF on the extracted layout, with the clock arrival at the
launching and the capturing register. The traced chains hold 3,043 of the
buffers and fall into four classes, listed below with the mean clock
arrival of the capturing register less that of the launching one, and the
mean hold slack that the pin would have without its buffers (slack less the
buffers' own delay).

==============  =====  =======  ==============  ================
Class           Pins   Buffers  Capture later   Slack unbuffered
==============  =====  =======  ==============  ================
Flop to flop    1,077  1,511    25.7 ps         +8.0 ps
Scan links        919  1,060    24.3 ps         +6.0 ps
Input ports        97    317    see below       -21.0 ps
SRAM inputs        75    155    -6.9 ps         +11.1 ps
==============  =====  =======  ==============  ================

Scan links. Of the 2,921 links between clock nets in the chains, the 1,281
that join two leaves of one parent never fell short of the reorder's hold
floor. The 1,466 links that part three or more levels up were short in 916
cases, with a mean margin of -7 to -19 ps that grows with the level. The
derate on the unshared clock path, not the tree's skew, is the cause: the
link ``u_config_sync.cfg_even[40]`` to ``u_valley_estimator.band_start``
(scan input) launches at 140.0 ps and captures at 170.7 ps at FF, with
4.6 ps of common path credited back, and took four buffers (45 ps).

Flop to flop. Most of these are short paths between registers behind two
different clock gates. In the delay line of the lane array,
``u_lane_array.delay[0].held[18]`` launches at 142.0 ps and
``u_lane_array.delay[1].held[18]`` captures at 178.0 ps at FF. The two
gates hang on branches that part at the root buffer, one behind four tree
buffers with three more below the gate and the other behind five with two
below. The tree is balanced at SS (10.7 ps of skew), and such branches of
different make-up part by some 20 ps at FF, to which the derate on the
unshared path adds the rest. The path took four buffers (43 ps).

Input ports. The stream inputs are timed from the clock arrival at the
register at the mean arrival, with a minimum input delay of 0. The tap
combiner's sample registers, which capture ``s_pixel_tdata``, sit behind
one clock gate on a late branch: at FF ``s_pixel_tdata[122]`` is referred
to 136.1 ps and captured at 157.3 ps, so each input needed about 35 ps.

SRAM inputs. The SRAMs are clocked 50 ps before the flops at SS, which
shrinks to 7 to 37 ps at FF, while the SRAM's typical-only model asks for
50 ps of hold at every corner. These buffers are needed as long as that
model stands.

2. Fixes
========

One run took every fix that the classes justify.

- The scan chains of each clock domain are walked along the clock tree,
  depth first, taking each branch whole and the earliest-clocked branch
  first, and the walk is cut into the domain's chains of equal length. The
  reorder then counts 1,114 links between clock nets, 270 short of its
  floor, against 2,921 and 938 before. The chains' wire grows from about 43
  to 53 mm.
- The clock gate whose registers capture the pixel stream is hung on an
  earlier tree net, where those registers come about 20 ps before the mean
  arrival at SS (233.5 ps against 261.1 ps before).
- The hold margin of the flow is 5 ps, down from 10 ps: sign-off read hold
  at FF 1.0 ps below the flow on the routed layout of record 012.

The run also carries the RTL change of commit 25d5b30 (the tracker's reads
in range), which took 725 cells out of synthesis.

A first attempt added a slew aim of 45 ps at the tree's leaves
(``-max_slew 45``), which halved the tree's buffers and shortened the
derated path behind the gates. On the RTL of record 012 it gave 58,959
routed cells with 1,851 hold buffers and 1,183 tree buffers, but idle power
rose from 14.3% to 16.3% of full load, over its target: the slower edges
cost more in the clock pins of the registers and gates (idle clock power
1.172 mW against 1.037 mW). It was dropped.

3. Result
=========

The table compares record 012 with the kept run (RTL 25d5b30, flow of this
record). Power is at TT from the bench's activity on the routed netlist and
is an estimate; hold at FF is the sign-off figure of record 015, which ran
on this layout.

===========================  ============  ============
Figure                       Record 012    This run
===========================  ============  ============
Placed cells                 56,018        55,326
Routed cells                 61,304        58,747
Hold buffers                 3,146         2,055
Clock-tree buffers           2,278         1,616
Idle power, share of full    14.3%         13.4%
Full load, total             12.23 mW      11.94 mW
Quarter load, share          34.4%         33.8%
Hold at FF, flow             +9.9 ps       +8.6 ps
Hold at FF, sign-off         +8.9 ps       +8.4 ps
Setup at SS, flow            +21.8 ps      +21.0 ps
===========================  ============  ============

The SRAM clock lead after repair is 37.7 to 62.2 ps at SS and 18.0 to
33.5 ps at FF, against 22.6 to 64.8 ps and 6.8 to 37.3 ps in record 012.
The port skew of the core clock is 25.2 ps at SS in record 015, against
19.5 ps in record 012 and 46.9 ps allowed, since the stream input registers
now clock ahead of the mean.

The classes of the kept run are below.

==============  =====  =======
Class           Pins   Buffers
==============  =====  =======
Flop to flop    1,081  1,397
Scan links         76     88
Input ports       103    288
SRAM inputs        96    214
==============  =====  =======

4. What stays
=============

Flop-to-flop buffers are the largest class left. On the extracted layout,
890 of the 1,081 pins would meet the 5 ps margin without their buffers;
they were placed on the estimates after the tree and after global routing,
which read these short paths worse than extraction does (the repair after
global routing alone added 924 hold buffers). A repair that removes
buffers on extracted parasitics was not tried. The branches behind clock
gates that part near the root are a property of the tree builder, which
balances at one corner only.

The input ports still take 288 buffers: moving the gate ahead by 28 ps at
SS gained about 15 ps at FF, short of the 35 ps that each input needs, and
a larger lead would widen the port skew (record 015).
