=====================
Yarrow-DQE Run Table
=====================

1. Runs
=======

Each run that decided something is listed below, with the stage it reached.
Slacks are setup slacks at the slow corner (SS, 0.63 V, 100 C) with 5% OCV
and the clock uncertainties: on ideal clocks up to placement, and from the
sign-off's own extraction after routing, worst over both modes. Hold is the
worst over SS and FF. The record of each run is the file named in the last
column, in this folder.

=================  ==========  ================  ==========  ========  ========  =======  ============  ====================
Run                Stage       WNS (ps)          TNS (ps)    Hold      Overflow  DRC      Cell area     Record
                                                             (ps)                         (um2)
=================  ==========  ================  ==========  ========  ========  =======  ============  ====================
model-arbiter      model       n/a               n/a         n/a       n/a       n/a      n/a           model-arbiter.rst
channel-synth      synthesis   n/a               n/a         n/a       n/a       n/a      4,741         channel-synth.rst
channel-place-1    placement   core +83.8,       not kept    n/a       n/a       n/a      5,493         channel-place.rst
                               cmd_clk -24.4
channel-place-2    placement   core -41.4,       -2,983      n/a       n/a       n/a      6,961         channel-place.rst
                               cmd_clk -24.5
channel-place-3    placement   core -14.9,       -1,680      n/a       n/a       n/a      5,776         channel-place.rst
                               cmd_clk -23.7
top-place-1        placement   core -17.0,       -294        n/a       n/a       n/a      61,186 with   top-place.rst
                               cmd_clk +4.9                                               SRAMs
top-place-2        placement   core -5.8,        -47         n/a       n/a       n/a      56,876 with   top-place.rst
                               cmd_clk +6.2                                               SRAMs
function-1         bench,      n/a               n/a         n/a       n/a       n/a      n/a           function.rst
                   mutants
channel-route-1    GDS         +17.2             0           +12.4     1 edge    0        6,448         channel-route.rst
channel-route-2    GDS         +17.2             0           +12.1     0         0        not kept      channel-route.rst
channel-route-3    GDS         +15.4             0           +10.5     0         0        6,460         channel-route.rst
function-2         bench,      n/a               n/a         n/a       n/a       n/a      n/a           function.rst
                   coverage,
                   mutants
signoff-channel-0  sign-off    +14.7             0           +11.1     n/a       failed   6,417         signoff-channel.rst
                   (fail)                                                        (files)
signoff-channel-1  sign-off    +15.4             0           +10.5     n/a       0        6,425         signoff-channel.rst
                   (pass)
top-route-1        GDS         -63.7             -3,843      met       none      352      57,778 with   top-route.rst
                                                                       left      markers  SRAMs
top-route-2        GDS         -26.0             -1,075      -106      none      0        58,210 with   top-route.rst
                                                             (scan)    left               SRAMs
top-route-3        GDS         -42.7             -2,134      +5.0      none      0        58,291 with   top-route.rst
                                                                       left               SRAMs
signoff-top-0      sign-off    -42.7             -2,134      +5.0      n/a       see      58,291 with   signoff-top.rst
                   (fail)                                                        record   SRAMs
flat-1             flat        -43.1 (func)      -1,940      +0.2      n/a       n/a      n/a           signoff-top.rst
                   timing
top-route-4        GDS         +7.5              0           +10.0     none      0        58,305 with   top-route.rst
                                                                       left               SRAMs
signoff-top-1      sign-off,   +7.5              0           +10.0     n/a       not      58,305 with   signoff-top.rst
                   6 checks                                                      run      SRAMs
flat-2             flat        +3.9 (func)       0           -7.9      n/a       n/a      n/a           signoff-top.rst
                   timing                                    (1 path)
signoff-top-2      sign-off    +7.5              0           +10.0     n/a       not      58,305 with   signoff-top.rst
                   (stopped)                                                     reached  SRAMs
top-route-5        GDS         +5.7              0           +10.1     none      0        58,420 with   top-route.rst
                                                                       left               SRAMs
signoff-top-3      sign-off    +5.7              0           +10.1     n/a       0        58,420 with   signoff-top.rst
                   (fail)                                                                 SRAMs
signoff-top-4      sign-off    +5.7              0           +10.1     n/a       0        58,420 with   signoff-top.rst
                   (pass)                                                                 SRAMs
flat-3             flat        +5.3 (func)       0           +10.1     n/a       n/a      n/a           signoff-top.rst
                   timing
channel-route-4    GDS         +13.0             0           +10.6     0         0        6,016         hold-repair.rst
signoff-channel-2  sign-off    +13.0             0           +10.6     n/a       0        6,016         signoff-channel.rst
                   (pass)
function-3         bench,      n/a               n/a         n/a       n/a       n/a      n/a           function.rst
                   mutants
top-fp-1 to        placement   core -99.9 to     n/a         n/a       n/a       n/a      n/a           top-floorplan.rst
top-fp-10                      +12.1
top-route-6a       global      n/a               n/a         n/a       2,204     n/a      n/a           top-floorplan.rst
                   route                                               (stop)
top-route-6b       global      n/a               n/a         n/a       GRT-0232  n/a      n/a           top-floorplan.rst
                   route                                               (stop)
top-route-6        GDS         +6.4 (ECO)        0           +7.4      673 over  0        see record    top-floorplan.rst,
                                                                       adjusted                         eco.rst
eco-3, eco-4       ECO         -5.0 -> +6.4      0           +7.4      n/a       0        n/a           eco.rst
flat-4             flat        +10.2 (func)      0           +7.3      n/a       n/a      n/a           top-floorplan.rst
                   timing
signoff-top-6      sign-off    see record        n/a         n/a       n/a       not      n/a           top-floorplan.rst
                   (stopped,                                                     reached
                   fail)
top-route-7        GDS         +17.5 (ECO)       0           +6.7      666 over  0        n/a           top-floorplan.rst
                                                                       adjusted
top-route-8        GDS         +7.2 (ECO)        0           +7.5      573 over  0        6,572         top-floorplan.rst
                                                                       adjusted
signoff-top-8      sign-off    +17.4             0           +7.2      n/a       0        6,572         top-floorplan.rst
                   (fail,
                   clocks)
flat-5             flat        +11.4 (func)      0           +7.2      n/a       n/a      n/a           top-floorplan.rst
                   timing
signoff-channel-3  sign-off    +13.0             0           +10.6     n/a       0        6,016         release-1.0.rst
                   (pass)
signoff-top-9      sign-off    +17.4             0           +7.2      n/a       0        6,572         release-1.0.rst
                   (fail,
                   record)
flat-6             flat        +11.4 (func)      0           +7.2      n/a       n/a      n/a           release-1.0.rst
                   timing
handoff-3          hand-off    n/a               n/a         n/a       n/a       n/a      n/a           release-1.0.rst
                   views
release-1.0        release     +13.0, +17.4      0           +10.6,    n/a       0        6,016,        release-1.0.rst
                   (partition                                +7.2                         6,572
                   pass, top
                   fail,
                   clocks)
channel-route-5    GDS         +16.8 (ECO)       0           +9.2      not kept  0        n/a           request-stage.rst
                   (outline
                   too tall)
top-route-9        GDS         +9.8 (ECO)        0           +9.0      381 over  0        n/a           request-stage.rst
                                                                       adjusted
eco-5              ECO         -5.6 to +9.8      0           +9.0      n/a       0        n/a           eco.rst
channel-route-6    GDS         +10.9 (ECO)       0           +11.1     8 over    0        6,047         request-stage.rst
                                                                       adjusted
signoff-channel-4  sign-off    +12.9             0           +10.3     n/a       0        6,047         request-stage.rst
                   (pass)
top-route-10       GDS         +9.9 (ECO)        0           +4.5      403 over  0        n/a           request-stage.rst
                                                                       adjusted
top-route-11       GDS         -26.5 (ECO)       -397        +7.9      506 over  0        n/a           request-stage.rst
                                                                       adjusted
top-place-3        placement   -226.9            -96,565     n/a       n/a       n/a      n/a           request-stage.rst
top-route-12       GDS         +8.2 (ECO)        0           +9.2      442 over  0        6,741         request-stage.rst
                                                                       adjusted
eco-6              ECO         +21.1 to +8.2     0           -2.3 to   n/a       0        6,741         eco.rst
                                                             +9.2
signoff-top-10     sign-off    +8.4              0           +9.0      n/a       n/a      6,741         request-stage.rst
                   (8 checks,
                   record)
flat-7             flat        +5.4 (func)       0           +9.0      n/a       n/a      n/a           request-stage.rst
                   timing
signoff-channel-5  sign-off    +12.9             0           +10.3     n/a       0        6,047         make-signoff.rst
                   (pass)
signoff-top-11     sign-off    +8.4              0           +9.0      n/a       0        6,741         make-signoff.rst
                   (pass)
flat-8             flat        +5.4 (func)       0           +9.0      n/a       n/a      n/a           make-signoff.rst
                   timing
handoff-4          hand-off    n/a               n/a         n/a       n/a       n/a      n/a           make-signoff.rst
                   views (top
                   read-back
                   fails)
release-1.1        release     +12.9, +8.4       0           +10.3,    n/a       0        6,047,        make-signoff.rst
                   (pass)                                    +9.0                         6,741
handoff-5          hand-off    n/a               n/a         n/a       n/a       n/a      n/a           liberty-readback.rst
                   read-back
                   (pass)
signoff-channel-6  sign-off    +12.9             0           +10.3     n/a       0        6,047         release-1.2.rst
                   (pass)
signoff-top-12     sign-off    +8.4              0           +9.0      n/a       0        6,741         release-1.2.rst
                   (pass)
flat-9             flat        +5.4 (func)       0           +9.0      n/a       n/a      n/a           release-1.2.rst
                   timing
handoff-6          hand-off    n/a               n/a         n/a       n/a       n/a      n/a           release-1.2.rst
                   views
                   (pass)
release-1.2        release     +12.9, +8.4       0           +10.3,    n/a       0        6,047,        release-1.2.rst
                   (pass)                                    +9.0                         6,741
top-eco-1          ECO         +1.6 (stage)      0           +9.2      n/a       0        6,854         egress-eco.rst
signoff-eco-1      sign-off    +1.05             0           +9.0      n/a       0        6,855         egress-eco.rst
                   (open)
flat-eco-1         flat        -0.3 (func)       -0.3        +9.0      n/a       n/a      n/a           egress-eco.rst
                   timing
top-eco-2          ECO         +6.6 (stage)      0           +9.2      n/a       0        6,854         egress-eco.rst
signoff-eco-2      sign-off    +8.1              0           +9.0      n/a       0        6,854         egress-eco.rst
                   (open)
flat-eco-2         flat        +2.6 (func)       0           +9.0      n/a       n/a      n/a           egress-eco.rst
                   timing
handoff-eco-2      hand-off    n/a               n/a         n/a       n/a       n/a      n/a           egress-eco.rst
                   views
                   (pass)
cells-1            cell        n/a               n/a         n/a       n/a       n/a      n/a           egress-eco.rst
                   classes
make-signoff-1.3   sign-off    +12.9, +8.4,      0           +10.3,    n/a       0        6,047,        egress-eco.rst
                   of three    +8.1                          +9.0,                        6,741,
                   (ECO open)                                +9.0                         6,854
channel-route-7    GDS         +11.7 (sign-off)  0           +9.4      1 over    0        5,824         release-1.3.rst
top-route-13       GDS         +22.8 (sign-off)  0           +7.6      751 over  0        6,819         release-1.3.rst
signoff-channel-7  sign-off    +11.7             0           +9.4      n/a       0        5,824         release-1.3.rst
                   (pass)
signoff-top-13     sign-off    +22.8             0           +7.6      n/a       0        6,819         release-1.3.rst
                   (pass)
flat-10            flat        +21.6 (func)      0           +7.1      n/a       n/a      n/a           release-1.3.rst
                   timing
handoff-7          hand-off    n/a               n/a         n/a       n/a       n/a      n/a           release-1.3.rst
                   views
                   (pass)
make-signoff-1.3b  sign-off    +11.7, +22.8      0           +9.4,     n/a       0        5,824,        release-1.3.rst
                   of both                                   +7.6                         6,819
=================  ==========  ================  ==========  ========  ========  =======  ============  ====================

2. Sign-off figures
===================

``runs/signoff.csv`` holds the main figures of release 1.3, each written by
``signoff run signoff/NAME.toml --record`` on layouts channel-route-7 and
top-route-13, built in the project's own build folder from the same inputs
as the clean make signoff. The partition's were recorded by the checks
that give them (placement, size, constrained, exceptions, power and
routing), the top's by a whole run. The runs signoff-channel-7 and
signoff-top-13 of the clean make signoff match them. The rows of the ECO's
configuration, yarrow_dqe_eco, hold the figures of its whole run
signoff-eco-2 on layout top-eco-2, which runs at commit 4872086.
Short excerpts of the sign-off's and the own scripts' reports are kept in
``runs/reports/``.

3. Pictures
===========

The pictures in ``runs/images/`` are written by ``make channel-unit-picture``,
``top-unit-picture``, ``top-clock-picture``, ``channel-route-picture`` and
``top-route-picture`` on layouts channel-route-7 and top-route-13, and
reduced to 800 pixels wide for the repository.
