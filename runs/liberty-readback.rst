=======================================================
Run handoff-5: the top's Liberty read-back at egr_ready
=======================================================

1. Failure
==========

The read-back of the top's SS view (``make handoff-check``, run handoff-4 of
make signoff at commit e2b8745) failed on one arc of 5,161. The same views,
written again from layouts channel-route-6 and top-route-12 at commit
ff2133e, gave the same figures::

    FAIL  egr_ready setup rise core_clk: view -133.42 ps, layout -130.21 ps, difference -3.21 ps over 2.00 ps
          worst setup  -3.21 ps  egr_ready setup rise core_clk
    FAIL  yarrow_dqe read-back: 5161 arcs, worst difference -3.21 ps (egr_ready setup rise core_clk), 1 outside tolerance

The fall arc of the same input was 1.64 ps on the optimistic side, within
tolerance. Every other setup arc of the top agreed to 0.01 ps.

2. Diagnosis
============

The worst path from egr_ready in the layout runs through two inverters, an
OAI21, two hold buffers and two full adders (FAx1) to the D pin of
``u_egress.fifo_count[1]``. In the second adder it leaves by CON and reaches
SN by the cell's arc from CON to SN, an arc that starts at an output pin.
The probes listed below were run in the layout tool's timer on the hand-off
netlists and parasitics at SS, with egr_ready at time 0 on core_clk and no
clock uncertainty, as the read-back times it.

===============================================  ==============  ==============
Probe                                            Layout, rise    View, rise
===============================================  ==============  ==============
As built                                         -130.21 ps      -133.42 ps
Input transition 5, 10, 20 and 40 ps             view 3.32 ps lower at each
Clock transition 5, 10 and 20 ps                 view 3.21 ps lower at each
Path cut at its last hold buffer                 -141.41 ps      -141.41 ps
Side inputs of the path's gates cut              -131.30 ps      not written
Side inputs and the adder's CI to SN cut         -133.26 ps      -141.41 ps
Only the adder's CON to SN cut                   -133.43 ps      not written
===============================================  ==============  ==============

The view column gives the model written in the same session after the
same cuts, and at the transitions probed it gives the model's table. The
difference does not depend on the port's or the clock's transition, so
it is neither interpolation nor extrapolation in the view's tables. The view
agrees with the layout once this one path is cut, so every other endpoint is
modelled exactly. With the path's only route to SN left through CON, the
view loses the path altogether, and with only CON to SN cut the layout gives
the view's figures at both edges (-133.43 and -118.24 ps). The model writer
therefore does not follow arcs that start at an output pin, while the same
tool's timer does. Sign-off's timer drops these arcs when it reads the
library (its log warns of a timing group from an output port for FAx1 in
each Vt), so it times the path as the view does.

The kit's cells in the design have three such arc sets, CON to SN of FAx1 in
the L, R and SL flavours. No other port arc of either level passes through
one.

3. Fix
======

The read-back now times the layout twice. Its reference is the layout with
the library arcs from output pins cut, which is what the view writer and
sign-off's timer time, and the full timing is kept beside it in the table.
Each port arc that the cut arcs move is reported, so the difference reaches
the integration notes with its figure. The tolerances are unchanged, and
the case with one setup arc made 30 ps longer still fails.

The results of run handoff-5, on the same views and layouts, are listed
below.

===========  =====  ========================  ==============================
Level        Arcs   Before (handoff-4)        After (handoff-5)
===========  =====  ========================  ==============================
dqe_channel  2,280  PASS, worst +0.83 ps      PASS, worst +0.83 ps, no arc
                                              moved by the cut arcs
yarrow_dqe   5,161  FAIL, worst -3.21 ps      PASS, worst +1.44 ps
                    (egr_ready setup rise)    (scan_out[19] late fall)
===========  =====  ========================  ==============================

The lines of the top's report are given below::

    NOTE  layout timed with 3 library arcs from output pins cut (CON to SN of 3 cells), which the view writer and sign-off's timer leave out; column full gives the layout with them
    NOTE  egr_ready setup rise core_clk: +3.21 ps in the layout with the arcs from output pins (-130.21 ps, view -133.42 ps)
    NOTE  egr_ready setup fall core_clk: +1.64 ps in the layout with the arcs from output pins (-116.60 ps, view -118.24 ps)
    PASS  yarrow_dqe read-back: 5161 arcs, worst difference +1.44 ps (scan_out[19] late fall core_clk), 0 outside tolerance

4. What the difference costs
============================

With the functional constraints as written, the layout tool's timer gives
egr_ready a setup slack at SS of 8.83 ps (fall) with the arcs from CON to SN
and 10.47 ps without them, both at ``u_egress.fifo_count[1]``. Sign-off's
own extraction gives 14.8 ps without them (signoff-top-11). The layout was
closed in the timer that counts the arcs, so its own setup figures are the
safer ones. A chip timer that follows arcs from output pins sees the
view's egr_ready setup 3.21 ps (rise) and 1.64 ps (fall) short of the
layout, and the integration notes say so.

5. Not checked
==============

Whether the arcs from CON to SN add real delay on top of the adder's arcs
from CI to SN was not checked against a circuit simulation. Only the SS
views were read back, as before. The partition's views that the top's own
layout flow reads were not changed.
