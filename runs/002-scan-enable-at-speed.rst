002 Scan enable timed at the core clock
=======================================

The first placement read a flow SDC that left ``scan_en`` free with the
core stream budget (340 ps), so that the shift paths would get hold repair
at the functional clocks. Timing repair after placement started from::

   Iter | ... |    WNS    |   StTNS  |    EnTNS    | Viol Endpts | Worst
     0* | ... | -2874.731 | -35342.8 | -26945912.0 |       21598 | blend.high_product_a\[0\]\[50\]$_DFFE_PP_/SE

Almost every violating endpoint was an SE pin. ``scan_en`` fans out to
20,403 scan flops across a 282 um die, and 841.75 ps less 340 ps of input
delay leaves no room for a buffer tree of that size. The path exists only in
shift, which runs at 10 ns, so timing it at the core clock sends repair
after a path that never runs at speed.

Fix
---

The flow now reads the ``func`` constraints, in which ``scan_en`` and
``test_mode`` are held at 0. The run was stopped, and placement was
repeated with the fix (run 003).

Open
----

Hold on the shift paths (QN to SI of the next flop on the chain) is no
longer repaired by the placement run. It must be repaired after the tree,
in a session that reads the ``shift`` constraints, before routing.
