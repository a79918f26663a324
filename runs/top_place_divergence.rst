Top placement: placer divergence and the optimizer's row check
===============================================================

The first placements of ``psf_top`` stopped twice before a legal database existed. Both
causes sit in the floor plan's large fixed area: sixteen tiles and eight SRAMs cover 83%
of the core, and the 26,000 spine cells live in the spine, the channels and the two ends.

Routability-driven global placement
-----------------------------------

With ``GPL_ROUTABILITY_DRIVEN = 1`` the placer ran 16 routability rounds against a
congestion estimate that never fell below 1.20 in the top 1% of the spine, then reverted to
its snapshot. From there it diverged::

    [INFO GPL-0048] Routing congestion (1.2020) lower than previous minimum (1.209).
    [INFO GPL-0082] Total filler area before restoration 2612.80 and after 2935.10 (um^2).
         1370 |   0.3058 |  6.709014e+05 |   -0.49% |  2.12e-06 |
         1450 |   0.7898 |  7.474448e+06 |  +13.19% |  2.62e-05 |
         2720 |   0.8161 |  8.420271e+06 |   -1.23% |  2.79e+14 |

Overflow rose from 0.31 to 0.82 and the density penalty grew without bound, so the run was
stopped at iteration 2,720. With routability mode off (``flow/psf_top.mk``) the placer
still detects a divergence near iteration 330, but it reverts to its best snapshot and ends
there::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  332 overflow: 0.132 HPWL: 641346304

An overflow of 0.13 legalises without trouble, with an average displacement of 0.5 um. The
congestion figure is a warning for routing: the spine carries the line-buffer buses, the
broadcast and the retire buses on M6 over the SRAMs.

Detailed placement optimizer
----------------------------

Legalisation itself placed every cell, but the optimizer that follows it
(``improve_placement``) found thousands of cells off its site grid and then failed::

    [INFO DPL-0314] Found 3059 site alignment problems.
    [INFO DPL-0312] Found 3136 edge spacing violations and 717 padding violations.
    [WARNING DPL-0201] Placement check failure during legalization.
    Error: detail_place.tcl, 38 bad optional access

Setting the row halos around the macros to whole sites and rows (1.08 um) did not change
this (2,238 site alignment problems in the next run), so the top now runs legalisation
without the optimizer (``ENABLE_DPO = 0``). The tile, which has no macros, keeps it.
