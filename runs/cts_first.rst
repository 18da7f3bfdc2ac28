.. ============================================================================
.. cts_first.rst -- first clock tree on the trial placement, stopped
.. ============================================================================

======================================
First clock tree on the trial, stopped
======================================

``make cts`` was run once on the T3 placement with the flow's stock tree
settings and ``flow/cts_post.tcl`` (SDC read again after the tree, then setup
and hold repair). It was stopped by hand during the repair because it no longer
converged. Nothing of it is kept.

What the tool reported
======================

The tree builder split each clock into a tree for macros and one for registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 132 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1012 sinks.
   [INFO CTS-0036]  inserted 77 delay buffers

The 132 sinks of the macro tree are the eight SRAM clock pins and the clock
gates. The setup repair after the tree started and stalled as follows:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    | Viol | Worst
      0 | ... | -122.910 |   -15219.1 |    -4600.2 |  171 | u_input.u_accept_gate.u_cell/ENA
    726 | ... |  -55.724 |   -14134.8 |    -1123.1 |  171 | u_follower.clu_rd_index[6]/D

Diagnosis
=========

With the SRAMs and the clock gates on a tree of their own, the gated register
groups and the SRAM outputs are clocked at other times than the registers that
feed and take them. The gate enables (``u_input.u_accept_gate``) and the
follower's paths from the link SRAMs lost the 100 ps that the placement repair
had won. This is the case of review finding R12 and of the plan's clock
section: the SRAM clock pins must be taken off the tree before it is built and
hung, each on its own buffer, on a branch of the register tree afterwards, so
that SRAMs, clock gates and registers are balanced.

Next
====

The clock stage needs its own hook before ``clock_tree_synthesis``
(disconnect the SRAM clock pins, build the register tree with the clock wires
on M5) and after it (one buffer per SRAM clock pin, hung on a branch, skew timed
again), with setup repair run only after that. Hold at the fast corner was not
reached.
