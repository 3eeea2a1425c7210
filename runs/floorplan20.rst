Floorplan study of release 2.0
==============================

Release 2.0 puts the function of 1.3.1 into a tall outline, 135.0 x 216.0 um
(``scripts/outline.py``, 53.8% of the core), with the input ports on the south
edge, the residual on the north edge and the APB port, clocks, resets and scan on
the west edge. Two macro arrangements were placed side by side with the same
netlist, spare stage and settings, and compared at placement and after a global
route. Candidate B was taken.

Candidates
----------

Candidate A is the plan's. The four ring SRAMs and the constellation SRAM fill the
south-west corner in two columns with their pin edges east. The tap SRAM and the
four accumulator SRAMs stand in a column along the east edge with their pin edges
west, toward the update lanes. The ring and tap pin edges face each other across
65 um of logic.

Candidate B puts every SRAM on the east side with its pin edge facing west: the
ring SRAMs and the constellation SRAM in two columns in the south-east, the tap
SRAM and two accumulator SRAMs in a column above the inner ring column, and the
other two accumulator SRAMs at the east edge beside it. No two pin edges face each
other, and the logic is one undivided area of about 85 x 207 um with the whole west
edge free for the APB port and the clock root. The cost is that the outer columns
face channels of 10.9 and 21.4 um toward the backs of the inner ones.

Both keep every macro upright, every pin edge in front of at least 10.8 um of logic
and no macro in front of a pin group, and both pass the floorplan check.

Results
-------

``make floorplan-study THREADS=4`` at commit dbe12cf (run ``study``, folders
``build/study/tall_a`` and ``tall_b``). Placement is the detailed placement before
placement repair, with ideal clocks. The global route uses the routing stage's
layer adjustments. Port distances are Manhattan distances from each pin to the
registers that it reaches through up to four gates.

====================================  ====================  ====================
Figure                                A                     B
====================================  ====================  ====================
Placement, 769.2 ps: WNS / TNS        -59.5 / -59.5 ps      +9.1 / 0 ps
Placement, 833.3 ps: WNS / TNS        +4.6 / 0 ps           +73.2 / 0 ps
Global route, 769.2 ps: WNS / TNS     -16.8 / -16.8 ps      +25.3 / 0 ps
Global route, 833.3 ps: WNS / TNS     +47.3 / 0 ps          +89.4 / 0 ps
Overflow of the first routes          2,545 tracks          1,218 tracks
Overflow left at the end              1 track               10 tracks
Wire length                           543,549 um            544,407 um
``composite_*`` to registers          78.0 / 109.2 um       34.2 / 100.8 um
(mean / max)
``symbol_*``                          22.8 / 88.1 um        31.8 / 90.4 um
``residual_*``                        61.6 / 74.1 um        120.0 / 132.0 um
APB                                   74.3 / 168.0 um       83.5 / 158.4 um
Scan                                  60.1 / 120.9 um       52.6 / 105.8 um
====================================  ====================  ====================

A's congestion gathers
in the 3.4 um gap between the two ring SRAMs of the west column, where a wider
channel between the ring columns brought the last overflow from 5 tracks to 1 in an
earlier trial. B routes its first pass with half of A's overflow, and its last 10
tracks lie in the channels between the east columns, which detailed routing cleared
without violations in the full runs.

B was taken for its placed and globally routed timing at both periods and its lower
congestion, which is the plan's rule. Its one weakness is the residual. The placer
leaves the residual registers in the middle of the die, about 120 um from the north
pins, so the output paths carry a long wire. They keep more than their budget's
slack in both grades (the port checks of sign-off pass), so no placement guide was
added.

.. image:: ../doc/images/floorplan_tall_a.png

Candidate A, placed (``build/study/tall_a/place.png``, reduced to half size with
ImageMagick). SRAMs in green, spare clusters in yellow, the revision row in purple.

.. image:: ../doc/images/floorplan_tall_b.png

Candidate B, placed (``build/study/tall_b/place.png``, reduced the same way).

Unchecked
---------

The study places each candidate once. Placement WNS moved by up to 40 ps between
runs of nearly equal inputs in the first trials (other densities and spare stages),
so the timing rows separate the candidates only where they differ by more than
that; A and B differ by 69 ps at placement and 42 ps after the global route. Neither
candidate was routed in detail in the study; B was, in the release flow.
