Lane placement by construction
==============================

Run l12 met the receive capture spread with 16 ps to spare (0.484 ns
against 0.5 ns at the slow corner), and run l06 had 0.361 ns on the same
RTL. The lanes were placed by the placer inside a 50 um strip, so the wires
between the chain cells, and from the NOR4 stage to the capture register,
differed from lane to lane, and the slow NOR4 rise made the spread follow
them. The transmit side had the same cause in a milder form.

Fix
---

``flow/global_place.tcl`` now finds the lanes by query before global
placement: each west pad whose core-side net runs through dont_touch cells
to a register D pin, and each east pad driven by a register Q pin. Every
receive lane's six chain cells and its capture register are fixed in signal
order along the R0 row nearest the pad pin, one site apart from the core
edge. Every launch register is fixed at the east core edge in the R0 row
nearest its pad pin, with the register that feeds it alongside. All 36
port registers take the strongest size of their family (synthesis had left
two capture registers at size 2 and the rest at size 1), and keep it.

Two follow-on effects showed up at placement and were fixed in the same
change:

* Scan stitching walked down the launch column, so each launch register's
  Q net also ran about 96 um to the next lane's scan input, and txk[0]
  reached a register 570 um away (0.7 ns late at placement). The stitcher
  now follows each launch register with the register that feeds it, which
  sits beside it.
* With the launch registers spread along the whole east edge, the shared
  east tap of the rxclk tree clocked them in four groups 0.35 ns apart. The
  launch column now has a tap of its own, and the tap balance brings it to
  the others.

Holding the port registers' size needed dont_touch through timing repair.
Hold repair then stopped on a scan input of a capture register::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_core.u_rx_align.first_data_q\[9\]$_DFFE_PN0P_/Q'.

so ``repair_hold`` releases them while hold repair runs (it only inserts
buffers), and every stage checks that each group keeps one size.

Figures
-------

Scratch rebuild (folder ``dev``) from the power-grid database of run l12,
against run l12's own global-route database, both read by
``scripts/lane_skew.tcl`` with global-route parasitics (ns):

==============================================  =========  =========
figure                                          l12        new
==============================================  =========  =========
receive spread, slow, both edges                0.445      0.118
receive spread over rising edges, slow          0.292      0.028
receive spread, fast                            0.165      0.039
transmit spread at the pins, slow               0.817      0.315
transmit spread over rising edges, slow         0.456      0.031
transmit spread at the pins, fast               0.711      0.385
global route setup WNS, slow                    +0.005     +0.069
global route hold WNS, fast                     +0.057     -0.006
global route overflow                           0          0
==============================================  =========  =========

Run l12 reached 0.484 ns and 0.593 ns on its routed and extracted layout.
The hold miss at global route is a scan input in the core domain, left to
the ECO. What is left of each spread is the difference between the rising
and the falling edge of the pads and the chain, which is the same in every
lane, and the clock arrival at the port registers (0.028 ns at the capture
registers).

Routed figures
--------------

The release run l14 (``make signoff`` in a clean clone of commit a348f6b)
measured the routed chip with the sign-off command's extracted parasitics
(``runs/lane_skew_l14.txt``), against run l12 on the same RTL (ns):

==============================================  =========  =========  =======
figure                                          l12        l14        limit
==============================================  =========  =========  =======
receive spread, slow, both edges                0.484      0.120      0.5
receive spread, fast, both edges                0.132      0.026      0.5
transmit spread at the pins, slow               0.593      0.312      0.8
transmit spread at the pins, fast               0.469      0.367      0.8
transmit valid before txclk, slow               8.701      8.937      3.0
transmit valid after txclk, slow                8.124      8.231      1.5
setup WNS, slow (sign-off)                      +0.531     +0.267     0
hold WNS, fast (sign-off)                       +0.082     +0.073     0
==============================================  =========  =========  =======

Over rising edges alone the transmit pins now lie within 0.038 ns at the
slow corner and 0.011 ns at the fast one; what is left of each transmit
spread is the output pad's difference between its rising and falling edge.
The fixed lanes cost setup margin elsewhere: the worst path at the slow
corner is now ``u_core.u_spi_bridge.address_q[1]`` to a matcher term
register, 0.264 ns short of l12's worst.
