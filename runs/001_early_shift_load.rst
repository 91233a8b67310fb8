==================================
001 Stream loads in the shift mode
==================================

1. Cause
========

The first early check of the constraints ran on a placed DEF of the flow,
before the RTL of the units was joined at the top. The sdc check failed in
the shift mode alone. The stream outputs carried the 5 fF load of the
functional budget, while the specification's entry for every port in scan
shift asks for 10 fF.

::

    FAIL  sdc          20 of 21 items passed, 83 s
            fail load/shift: m_dense_tdata[0], m_dense_tdata[10], m_dense_tdata[11] and 131 more: 5 fF (above 0 and at least 10)

2. Fix
======

The load of the stream outputs became a setting of each mode file, beside
the periods and budgets: 5 fF in the functional and flow modes, 10 fF in the
shift mode. The port file sets it from that value.

3. Result
=========

The table compares the two early runs on the same DEF.

===========  ==========================  ==========================
Check        Before                      After
===========  ==========================  ==========================
lock         pass                        pass
placement    pass (taps)                 pass (taps)
constrained  pass, 19 items              pass, 19 items
exceptions   pass, 3 items               pass, 3 items
sdc          fail, 20 of 21 items        pass, 21 items
===========  ==========================  ==========================

The early run judges no slack, no legal placement and no clock latency.
The scan outputs were stitched, so their delays were judged.
