Ouse-LSU
========

Ouse-LSU is the load-store unit of one core of a capability-protected RV64
out-of-order processor, with a 32 KB data cache coherent with the core's private
L2. It is built flat in ASAP7 at 820 MHz, with an 850 MHz timing ECO database for
the next stepping.

* `Specification <specification.html>`_ gives the design, its clocks and modes,
  its pipelines, floorplan, power and timing plan.
* `Interface <interface.html>`_ gives every port and ring register, and the
  outcome wherever requests meet.
* `Microarchitecture and unit interfaces <microarchitecture.html>`_ fixes the
  module boundaries and the signals between units.
* `Protocol models <protocol.html>`_ gives the Murphi models of the L2 messages
  and of the tag pipelines, with the rules they decided.
* `Integration notes <integration.html>`_ lists what the core around the block
  must provide.
* `Design review <design_review.html>`_ keeps the review findings and the runs
  that cover them.
