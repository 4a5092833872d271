.. ===========================================================================
.. 44_c_antenna_diodes.rst : release 2.0, diodes alone in later rounds
.. ===========================================================================

=================================================
Run 44: release 2.0, later antenna rounds diodes
=================================================

Run 43 from its global routing, with the antenna repair's second and
third rounds asked for diodes alone. The repair again added no diode, the
same two pad nets stayed at 227 and 792, and the flow stopped after the
third round as in run 43. Fix: from the second round on, the flow puts a
diode beside each gate pin that the antenna report names, legalizes it
in the room that the decap beside the pin leaves, and routes again
(run 45).
