.. ============================================================================
.. 005_lane_count.rst
.. Choice of the lane count from the first synthesis
.. ============================================================================

=========================
005 Lane count
=========================

1. Design
=========

The lane count ``LANES`` (24 to 40) is the block's sizing parameter, set to
come nearest the planned 52,000 placed cells. The whole RTL was first
synthesized at the planned 32 lanes (revision 0a2fb99) and then at 24
(revision a573e4b), with the flow's synthesis script at the SS corner.

2. Figures
==========

The table gives the cell counts of both runs. A lane costs about 1,000 cells
with its share of the broadcast tree and close arbiter.

==============  ======================  ===================  ==================
LANES           Synthesized cells       Registers            Placed cells
==============  ======================  ===================  ==================
32              60,629                  17,996               not placed
24              52,587                  15,499               55,108 (run 003)
==============  ======================  ===================  ==================

3. Decision
===========

``LANES`` is 24, the lower bound of the specification. Even there the placed
count before the clock tree and hold repair is 55,108, 6% above the plan, and
reaching 52,000 would take about 19 lanes. By the plan review's rule (R8) the
planned size is corrected rather than the design cut or padded: the block
holds 24 lanes and the nine SRAMs at full size, and the size is recorded here
and in the README as missed at the bound.

The largest units at 24 lanes, from their own synthesis runs, are the lane
array (about 16,500 cells), the densifier (12,300, of which two spot-row
buffers take 4,400) and the CORDIC (5,000). The register keep policy that the
equivalence proofs need adds an inverter to most registers, since the kit's
flops have only an inverted output.
