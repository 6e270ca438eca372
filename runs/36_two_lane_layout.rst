Run 36: the two-lane derivative's first layout
==============================================

The first layout of ``chest_l2`` was built from synthesis to GDS with the plan
of the specification (Two-lane derivative) after its review (design review,
D1 to D12), with ``make PART=chest_l2``. Synthesis at 941 ps gave 70,335
cells, 11,907 of them registers, and missed its aim by 14 ps by its own
layout estimate. The floorplan stage measured the outline it was given::

    floorplan: cells 11258.5 um2 (flops at scan size), SRAMs 14731.1 um2, die 319.680 x 159.840 um
    floorplan: utilization 53.3% of 48726.5 um2 of core outside the keep-out

The flow's figures at SS for setup and the worst of SS and FF for hold, in ps,
with ``chest_flow_l2.sdc``:

=======================  =======  =======  ============  ==================================
stage                    setup    hold     accumulator   note
=======================  =======  =======  ============  ==================================
placement                +13.5    -6.7     +63.5         ideal clocks, before the tree
tree, repaired           +18.1    +5.7     +73.0
SLVT stage               +20.0    +5.2     +34.6         684 cells, 0.9%
global route, repaired   +14.5    +8.7     +49.4         3 edges into the reserve
routed, repaired         +28.6    +8.3     +55.9         repair's own extraction
final                    +28.6    +8.3     +60.4         final SPEF read back
=======================  =======  =======  ============  ==================================

Placed timing met the judging bar of -47 ps with room, so the first plan was
the only attempt. The SLVT stage first took 1,001 of 1,127 strong flops back
to x1 and then swapped 684 cells in five rounds, where the budget allowed
15,342.

``make unit-placement`` on the placed DEF::

    unit_placement: lane 0                1251 cells, median (  53.6,   68.3) um
    unit_placement: lane 1                1251 cells, median ( 215.6,   49.7) um
    unit_placement: weight bank            666 cells, median (  96.8,   59.9) um
    unit_placement: accumulator             60 cells, median ( 279.4,   63.6) um
    unit_placement: accumulator to the lane 0 products, 12.8 um between medians (reach 25 um)
    unit_placement: accumulator to the lane 1 products, 8.3 um between medians (reach 25 um)
    unit_placement: PASS

The Wiener filter of each lane landed under its own SRAMs (lane 0 at
x = 31 um, lane 1 at 231 um by their registers' medians), as planned. The
derotators and time interpolators did not split by lane: both lanes'
derotator registers stand west of the middle (66 and 76 um) and both time
interpolators east of it (210 and 216 um), next to each other. The weight bank
stands between the lanes' filters. The phase estimator, with the accumulator
and both lanes' product registers, stands at the east end beside the
rotation unit and the output buffer (x = 270 to 307 um), 60 um from the time
interpolators that form the products. The plan had expected the accumulator
in the middle. The check's first form asked for exactly that and failed on
this placement, and it now asks for what the requirement names, the
accumulator near both lanes' product registers. The loop itself has +63.5 ps
placed, so no region was needed.

The look at global routing (``make PART=chest_l2 groute``) stopped before
the detailed router::

    check_congestion: 3 gcell edges over the capacity after the reserve, worst by 1
    check_congestion: weight bank, middle 80% of its 666 cells at (40.6, 51.3) - (118.6, 65.9) um, 0 of them within 10 um
    check_congestion: keep-out at (299.7, 139.8) - (319.7, 159.8) um, 0 of them within 10 um
    check_congestion: PASS, every edge within its tracks

The map (``doc/images/l2_congestion.png``) is busiest in the channel between
the PT-RS and weight SRAMs, where the weight bank's SRAM port meets the
vertical wiring from the lanes, and over the top of the DM-RS SRAMs on M6; the
three edges are in the logic strip under lane 1. The keep-out's corner and
the gap east of the SRAM row are quiet. Detailed routing then found no
violation, and the routed repair added two hold buffers.

The finished layout, checked by the floorplan check on the final DEF::

    check_floorplan: 6_final.def, utilization 54.9% of 48727 um2
    check_floorplan: scan chains of 1687, 1688, 1688, 1687, 1688, 1688, 1688, 89 flops
    check_floorplan: pass

The first run of that check on the final DEF failed: it tested each net's
bounding box against the keep-out, and 30 routed nets whose boxes span the
keep-out's corner go round it. It now tests each wire shape, and a floorplan
with a wire through the keep-out must fail it (``check-floorplan-bad``).
