Metal5 core straps against the rails' via stacks
================================================

State: work tree on commit 8c97abe, build ``build/pd``, grid stage alone (about 4 s a try).

The plan wants horizontal Metal5 straps in the core beside the vertical TopMetal1 straps. The first flow left
them out, because Metal5 straps run parallel to the Metal1 rails and stood in the way of the rails' stacked
vias to TopMetal1. We placed the Metal5 straps so that they meet no stack of the other net, and joined them
to TopMetal1 alone (no vias down to the rails, so Metal2 to Metal4 stay free between crossings).

Straps centred on a rail of their own net failed the grid generator's channel repair::

    [WARNING PDN-0178] Remaining channel (10.0800, 154.7600) - (2113.4400, 170.3200) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Straps along the middle of a row, clear of both rails, gave the same error at 2.0 um. The width decides:

=========================  =============
Strap width, mid-row       channels left
=========================  =============
2.0 um                     34
1.6 um                     34
1.4 um                     0
1.2 um                     0
1.0 um                     0
=========================  =============

We keep 1.2 um, one step below the widest that passed, 26 rows apart with VSS 13 rows above VDD. The grid
check, the static drop and DRC of the full run are in ``05_full_signoff.rst``. The drop was judged with the
chip feeding each TopMetal1 strap only at its two ends.
