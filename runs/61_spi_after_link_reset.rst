.. ===========================================================================
.. 61_spi_after_link_reset.rst : SPI frames just after a link reset
.. ===========================================================================

===========================================================
Run 61: SPI frames just after a link reset, mend and layout
===========================================================

A frame whose ``spi_cs_n`` fell within about 37 ns after the rise of
``link_rst_n`` was ignored whole: ``spi_miso`` stayed 0, so an ID read
returned status 00h with data 00000000h and a SCRUB_INTERVAL write
returned 00h and had no effect. The controller reads that as success.

1 Cause
=======

The SPI target's pin synchronizer (``u_sync_spi_pins``) was cleared by
the link-domain reset, so ``cs_n_seen`` read 0, selected, during the
reset and for two or three link edges after the target's own reset
ended. The target arms a frame only once it has seen ``spi_cs_n`` high,
which keeps a reset inside a frame from starting one part way. A frame
whose ``spi_cs_n`` fell before the chain had passed the high level was
therefore never armed, and while the target is not active ``spi_miso``
is held at 0. No other synchronizer of the chip takes a pin level that
its logic must have seen: the others carry the reset release, the core
state and the queues' pointers and flags.

2 Mend
======

The pin synchronizer leaves the reset (``eco/rtl.patch``: ``.rst_n
(1'b1)``). Both clocks run through a reset, so the chain follows the
pins, and a ``spi_cs_n`` held high through the reset is seen as soon as
the target leaves reset. A frame can still be ignored while the target
itself is in reset, which ends two or three link edges after the rise
of ``link_rst_n``, so the interface (section 10) now asks for
``spi_cs_n`` high for at least three link cycles (30 ns) after the rise.

In the layout the six stages are scan flops whose ``RESET_B`` pins sat
on two nets of the link reset tree. ``eco/edit.tcl`` moves each pin to
the nearest spare tie-high net with a load to spare, after checking that
the stage is a scan flop with reset on a buffer of the reset tree. From
the working tree's ``make eco``:

.. code-block:: text

   eco: spare_g33_tiehigh_0 ties a pin of u_spi_target.u_sync_spi_pins.g_bit\[0\].u_stage_0 high, 61.3 um away, 1 loads before
   ...
   eco: spare_g33_tiehigh_0 ties a pin of u_spi_target.u_sync_spi_pins.g_bit\[2\].u_stage_1 high, 140.9 um away, 6 loads before
   eco: 6 SPI pin synchronizer stages leave 2 reset nets
   eco: 5 spare cells used, 18 nets to route
   eco: 0 violations on the routed nets, 0 held nets in them        (round 2)
   eco: 18 changed and 12 freed nets spliced

The two reset nets that lose their loads and the tie net join the 16
nets of the earlier change. ``make picture-eco`` drew the 18 changed
nets over the cells (``doc/images/layout_r21.png``); the edit and the
net list of run 62's clean clone are the same, and so is its GDS. The router's first round met the same three
cell and six net violations as the change alone (run 58), and the same
12 held nets were freed for the second round, which ended clean. No
spare cell is taken beyond the five of the earlier change, since the
tie net is shared.

3 Bench
=======

The ``link_reset`` run now goes on into 63 frames: an ID read, a STATUS
read and a SCRUB_INTERVAL write whose ``spi_cs_n`` falls 0 to 60 ns
after ``link_rst_n`` rises, in steps of 3 ns, with ``spi_cs_n`` high and
``spi_sck`` low through a reset of about 120 ns. The release is placed
3.5 ns after a link clock edge. From 30 ns on each frame must give its
result (the ID; STATUS 01h; the write with 00h and its effect, or 01h
without it while the core has not sent Ready), and an earlier frame may
be ignored whole. The sign-off bench allows twelve runs, so the cases
are part of ``link_reset``; ``+test=spi_after_link_reset`` runs them
alone, which ``make bench-on-2.0`` does on the release 2.0 RTL.

.. table:: Frames ignored, by offset from the rise of ``link_rst_n``

   ============= ====== ================================= ===============
   Sources       Seeds  Ignored                           Result
   ============= ====== ================================= ===============
   release 2.0   1-4    every frame to 24 ns; some at 27  BENCH FAIL, a
                        to 36 ns on every seed            false success at
                                                          30 to 36 ns
   release 2.1   1-4    some frames at 0 to 15 ns         BENCH PASS
   (run alone)
   release 2.1   1-4    some frames at 0 to 9 ns          BENCH PASS,
   (in                                                    8.3 s wall each
   link_reset)
   ============= ====== ================================= ===============

.. code-block:: text

   742369.0 ns ERROR spi_after_link_reset: 7 of 63 cases missed, first: ID read at +30 ns was ignored (status 00h with zero data), a false success
   BENCH FAIL                                          (link_reset on release 2.0, seed 1)

Every write from 30 ns on returned 00h with its effect on release 2.1:
the write takes effect 3.2 us into its frame, after the core has
initialized again. STATUS read 01h (initializing, link closed).

Weakness: with synchronizers of exactly two edges, release 2.0 ignores
frames only up to 24 ns, inside the 30 ns rule, so the failure on
release 2.0 rests on the synchronizer model's extra edge at the end of a
reset with the input high. The model draws that edge, as silicon can
take it, and every seed tried (1 to 4) drew it.

4 Sign-off of the layout in the working tree
============================================

``signoff run signoff/esino_iommu_c.toml -j 4 --only
frozen,equiv,crossings,slack,electrical,drc,lvs`` on the changed
database:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  frozen       11 of 11 items passed, 149 s
   PASS  electrical   28 of 28 items passed, 193 s
   PASS  slack        63 of 63 items passed, 215 s
   PASS  drc          3 of 3 items passed, 907 s

LVS of this partial run was stopped before its result, to free memory
for the clean-clone runs that followed, so it gave no verdict here.

The whole sign-off and the project's checks of this layout are runs 62
and 63.
