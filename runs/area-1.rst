=========================================================
Area run 1: trial outlines of the compact level dbfc
=========================================================

1 Trials
========

Three outlines within the die goal of 3,783,800 um2 and the aspect range of
3.6:1 to 4.4:1 were laid out from the RTL to the first global route at
commit d890260 (``make trial-report LEVEL=dbfc DBFC_TRIAL=A``, B and C, each
in a folder of its own). They keep dbf's release 4.0 flow and settings:
placement density 0.45, the router's capacity reductions of 0.65, 0.50,
0.15 and 0.15 on Metal2 to Metal5, the APB region sized by its area of
39,150 um2, and the spare grid at twelve columns across the core. The
derivation of each outline is in flow/dbfc.mk.

=====  =======  ====================  ==========  ======  ==========  ============
Trial  Channel  Die (um)              Area (um2)  Aspect  Centre gap  West pins
=====  =======  ====================  ==========  ======  ==========  ============
A      195.86   3894.72 x 971.46      3,783,565   4.01    696.64      2.52 um
B      165.62   4020.00 x 941.22      3,783,704   4.27    821.92      2.10 um
C      139.16   4024.80 x 914.76      3,681,726   4.40    826.72      2.10 um
=====  =======  ====================  ==========  ======  ==========  ============

C one row lower, with a channel of 135.38 um, did not place: the placer
found no free row area for the capture region of bank 0 (GPL-0303), with
its 30 um capture bands and the APB region 75 um high between them.

2 Results
=========

The densities are the placed cell area over the free area of the centre gap
(between its side keep-outs), of the channel (between the pin keep-outs,
outside the gap and the APB region) and of the APB region. The overflow is
that of the first global route against the reduced capacity. The track use
counts the nets whose guides cross a gcell column of the channel on Metal3
or Metal5, against the channel's horizontal tracks on those layers.

==============================  ===================  ===================  ======================
Figure                          A                    B                    C
==============================  ===================  ===================  ======================
Density gap / channel / APB     0.417 / 0.354 /      0.428 / 0.340 /      0.474 / 0.338 /
                                0.438                0.438                0.443
Overflow (tracks)               1,863                3,975                11,166, route failed
Overflow on Metal3 / Metal5     1,328 / 485          2,808 / 840          6,549 / 2,742
Tightest area                   (288, 475) um, 112%  (0, 590) um, 129%    (490, 317) um, 183%
Die share above 100%            0.4%                 0.6%                 1.9%
Channel tracks                  933                  789                  not counted
Most nets across the channel    920 (98.6%) at       804 (101.9%) at      not counted
                                x = 302 um           x = 374 um
At the APB region's east edge   763 (81.8%)          761 (96.5%)          not counted
At the gap's west / east edge   386 / 515            372 / 570            not counted
Spares (cells / clusters)       440 / 20             462 / 21             484 / 22
==============================  ===================  ===================  ======================

C's route stopped with congestion (GRT-0116), so it wrote no route guides
and its track use was not counted. Its densities and timing were read from
the database that the route left.

Placed timing at the slow corner was read on the database of the first
global route (clock tree built, placement estimate of the wires), worst path
per class, in ns:

==========================  ===============  ===============  ===============
Class                       A                B                C
==========================  ===============  ===============  ===============
All                         -0.467 (lane     -0.238 (lane     +0.196 (read
                            multiplier)      multiplier)      capture)
Read captures, banks 0-7    +0.229 to +0.277 +0.233 to +0.284 +0.196 to +0.268
Transport (bank select)     +4.169           +3.977           +3.523
Write-back (to the SRAMs)   +1.788           +1.386           +1.559
Freeze fan-out              +1.592           +1.959           +1.737
Steering                    +0.102           +0.267           +0.497
==========================  ===============  ===============  ===============

The congestion maps are runs/area-A-congestion.png, runs/area-B-congestion.png
and, for the same from release 4.0's dbf, runs/area-dbf-congestion.png. Each
shows the share of a gcell's tracks that the route guides take (blue low,
red at or over all tracks), with the SRAMs greyed.

3 Choice
========

In every trial the busiest place is the channel just east of the APB
region, where the APB domain's wires to the core, the west pins that pass
it and the transport of banks 0 and 4 cross one vertical line: about 760
to 920 nets, much the same in each outline. The channel's height alone sets
how many tracks meet them, so the overflow rose from A to C as the channel
fell, and C's route failed at exactly that place. Outline A keeps the
plan's channel of about 196 um and the largest margin there, and its die
fills the goal at an aspect of 4.01. Its centre gap is the narrowest, so
more of the lane lies in the channel beside the gap, as the plan allows,
and its placed timing is the worst of the three (lane multiplier paths).
Area run 2 gives the fixes that closed it. Outline A is fixed as dbfc's
frozen outline: die 0 0 3894.72 971.46 um, core 10.08 11.34 3884.64
960.12 um.

Outline A at these settings had 440 spares in 20 clusters, short of the
462 and 21 held, because its gap holds one column of the twelve-column
grid fewer than B's. The grid was set to fourteen columns (pitch
276.75 um) for the release, which gives two columns in the gap: 484 cells
in 22 clusters in trial A1, and 572 cells in 26 clusters, all free, in the
release layout (spare report).
