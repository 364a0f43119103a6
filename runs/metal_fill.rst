Metal fill keep-out
===================

The kit's fill script and our second fill kept the design rule's 0.42 um
(MFil.c) from every wire. Sign-off extraction does not see fill, so a piece
at minimum distance adds coupling that no timing report shows. The fill of
Metal1 to Metal5 is now our own alone (the kit's script fills TopMetal1 and
TopMetal2 only), with 1.0 um from every drawn shape of the layer. A 400 um
tile that would stay under 26% is filled again at 0.7 um and then 0.42 um.

We refilled the GDS of run l12 (seal ring and kit TopMetal fill, our Activ
and GatPoly fill, then ``flow/metal_fill.py``) and ran the kit's density
deck (``run_drc.py --density_only``) on it.

A first try with 1.0 um everywhere failed one rule::

    Violated rules are : {'M2Fil.h'}
    window_bbox_um    : (400.000,1200.000) - (1200.000,2000.000)

That window is the dense logic of the middle band, where Metal2 carries
17% to 22% in wires and the keep-out left room for 2% to 5% of fill. With
the fallback, the log gives::

    metal_fill: Metal2 40 tiles, 3 of them under the full keep-out, ...
    metal_fill: Metal2 tile (400, 1200) at 17.2%, 12.2% added at 0.42 um from wires
    metal_fill: Metal2 tile (400, 1600) at 20.4%, 5.8% added at 0.70 um from wires
    metal_fill: Metal2 tile (800, 1200) at 16.1%, 15.3% added at 0.42 um from wires
    metal_fill: Metal3 tile (400, 1200) at 24.3%, 1.8% added at 0.70 um from wires
    metal_fill: Metal3 tile (800, 1200) at 25.5%, 1.1% added at 0.70 um from wires
    metal_fill: Metal4 tile (400, 1200) at 17.7%, 10.1% added at 0.70 um from wires
    metal_fill: Metal5 tile (800, 1200) at 15.7%, 15.6% added at 0.70 um from wires

and the density deck passes::

    KLayout DRC Check Passed: No DRC violations detected in the layout.

=========================================  ==========  ==========
figure                                     before      after
=========================================  ==========  ==========
fill distance from wires, Metal1 to Metal5 0.42 um     1.0 um
tiles filled at 0.42 um                    all         2 of 146
tiles filled at 0.7 um                     none        5 of 146
density deck                               clean       clean
=========================================  ==========  ==========

Timing with fill was not measured: the sign-off extraction reads the
routed database, which holds no fill. The full deck ran only in the
sign-off runs that followed.
