..
   ============================================================================
   index.rst
   Documentation index of vagos-disp
   ============================================================================

=================
vagos-disp Manual
=================

vagos-disp is the dispatch crossbar and the scheduler banks of an 8-wide
server core in ASAP7 at 1.2 GHz. It takes eight micro-ops a cycle from
rename, places them in eight scheduler queues through a wavefront matcher,
and issues up to eight ops a cycle. The four east queues sit on a supply that
the chip can switch off.

The documents are the following.

* `vagos-disp Ports and Registers <interface.rst>`_ gives what is seen at the
  ports and registers of both levels, fully enough to verify from.
* `vagos-disp Specification <spec.rst>`_ gives the design, with its pipeline,
  floorplan, clocking, power and budgets.
* `vagos-disp Integration Notes <integration.rst>`_ give what chip
  integration must know and guarantee.
* `vagos-disp Design Review <design_review.rst>`_ keeps the review findings,
  their fixes and the runs that cover them.
