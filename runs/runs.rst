=====================
Yarrow-DQE Run Table
=====================

1. Runs
=======

Each run that decided something is listed below, with the stage it reached.
Slacks are setup slacks at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and the clock uncertainties, on ideal clocks before the clock tree. Hold,
overflow and DRC are not measured before global routing, which no run has
reached yet. The record of each run is the file of its name in this folder.

=================  ==========  =================  ==========  ====  ========  ===  ============
Run                Stage       WNS (ps)           TNS (ps)    Hold  Overflow  DRC  Cell area
=================  ==========  =================  ==========  ====  ========  ===  ============
model-arbiter      model       n/a                n/a         n/a   n/a       n/a  n/a
channel-synth      synthesis   n/a                n/a         n/a   n/a       n/a  4,741 um2
channel-place-1    placement   core +83.8,        not kept    n/a   n/a       n/a  5,493 um2
                               cmd_clk -24.4                                       (synthesis)
channel-place-2    placement   core -41.4,        -2,983      n/a   n/a       n/a  6,961 um2
                               cmd_clk -24.5
channel-place-3    placement   core -14.9,        -1,680      n/a   n/a       n/a  5,776 um2
                               cmd_clk -23.7
top-place-1        placement   core -17.0,        -294        n/a   n/a       n/a  61,186 um2
                               cmd_clk +4.9                                        with SRAMs
top-place-2        placement   core -5.8,         -47         n/a   n/a       n/a  56,876 um2
                               cmd_clk +6.2                                        with SRAMs
function-1         bench,      n/a                n/a         n/a   n/a       n/a  n/a
                   mutants
=================  ==========  =================  ==========  ====  ========  ===  ============

2. Sign-off figures
===================

No whole sign-off run has been made, so ``runs/signoff.csv`` does not exist
yet. The checks run so far are lock, design, bench and mutants at both
levels, and the early run (``--early``) on each placed level.
