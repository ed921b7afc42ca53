Run r16: the change stage on r14's route, stopped in detailed routing
===================================================================

Run r16 ran the new change stage (commit 613d8a4) on r14's routed database
(``10_route.odb``), with r14's routed tile views:

::

   make unit-eco unit-final unit-gds unit-views     # 8 threads for the stage

The stage extracted the route, took out the global-route stage's delay
buffers at the tiles' taps, put one buffer ahead of the registers' tree,
added two VDD straps beside each tile's centre line and repaired on the
extraction. Its detailed route stopped in its third iteration, after 43
minutes, and wrote no database.

Clock
-----

The gaps are the tiles' clock less the registers' mean, averaged over SS and
FF, with the tile's own tree taken from its view (202.8 ps at SS, 124.9 ps at
FF). A negative gap means that the tiles come after the registers::

   unit: tap 0, tiles -56.6 ps before the registers on the extraction
   unit: tap 1, tiles -63.8 ps before the registers on the extraction
   unit: tap 2, tiles -42.7 ps before the registers on the extraction
   unit: tap 3, tiles -40.2 ps before the registers on the extraction
   unit: tap 0, 2 global-route delay buffers of 39.7 ps; tiles -16.9 ps before the registers without them
   unit: tap 1, 2 global-route delay buffers of 41.0 ps; tiles -22.8 ps before the registers without them
   unit: tap 2, 1 global-route delay buffers of 22.5 ps; tiles -20.2 ps before the registers without them
   unit: tap 3, 1 global-route delay buffers of 21.9 ps; tiles -18.3 ps before the registers without them
   unit: 1 buffers of 19.1 ps to go ahead of the registers' tree
   unit: tap 0, tiles 9.8 ps before the registers after the change
   unit: tap 1, tiles 8.6 ps before the registers after the change
   unit: tap 2, tiles 1.6 ps before the registers after the change
   unit: tap 3, tiles 1.6 ps before the registers after the change

The nets that changed (``clk_core``, ``clk_core_north``, ``clk_core_south``)
are timed on placement estimates, every other net on the extraction.

Timing on the extraction (routed tile views)
--------------------------------------------

======================  ==============  =============  =============
Step                    SS setup (ps)   SS hold (ps)   FF hold (ps)
======================  ==============  =============  =============
r14's route             -14.8           11.0           -5.0
clock change            +20.0           9.9            6.6
repaired                +20.0           16.0           10.0
======================  ==============  =============  =============

Repair added 3 buffers for 11 slews and 232 hold buffers on 230 endpoints;
236 cells were added, resized or moved and 470 nets taken up for routing.
The 16 straps came with 1,144 via arrays.

Route
-----

::

   [INFO DRT-0199]   Number of violations = 907.     (iteration 0, 16:50)
   [INFO DRT-0199]   Number of violations = 672.     (iteration 1, 16:44)
   [ERROR DRT-1231] Pin u_collector/g_record\[1\].g_word\[4\].word_q\[14\]$_DFF_P_/SE does not have access point

Most violations of the first iterations were M1 and M2 spacing around the new
cells. The pin that lost its access point belongs to a cell that did not
change. The next run (r17) keeps a free site beside each new or changed cell
and, should the router stop again, routes every net anew from its guides.

While this run routed, the tile's views were found to count the tile's port
loads twice at the unit (``doc/design_review.rst``, row 23). r17 runs the
same stage on the tile's sign-off views.
