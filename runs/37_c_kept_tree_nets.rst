.. ===========================================================================
.. 37_c_kept_tree_nets.rst : release 2.0, reset tree nets kept
.. ===========================================================================

==============================================
Run 37: release 2.0, reset tree nets kept
==============================================

Run 36 with the reset trees' nets kept from the repairs too. The clock
tree stage gave +0.681 ns of setup and +3.656 ns of recovery, but nine
pins were over the flow's 0.8 ns, the worst 0.880 ns at a link-domain
reset pin driven by a first-level ``buf_2`` of the link reset's tree,
whose flops lie far apart. The global routing stage then stopped on an
error: the tree of the constant-one net ``_28554_`` (run 34) had taken every input on
that net, a macro input among them, and the macro input diode could not
be joined to a kept net.

Fix: only reset pins go on a tree, every other load stays on the net;
the first level uses ``buf_2`` and the second ``buf_8`` (run 38).
