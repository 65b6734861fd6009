=====================
llc_tag documentation
=====================

* `llc_tag interface <interface.html>`_ specifies the ports, protocols, lookups, replacement and prediction,
  registers, resets and errors.
* `llc_tag implementation plan <plan.html>`_ gives the pipeline, clocks and test, memories, floorplan, power grid,
  timing budgets, size and verification.
* `Design review <design_review.html>`_ lists the findings on the plan and the runs that cover them.
* `llc_tag integration notes <integration.html>`_ give what the chip needs to place, connect and clock the block.
* `Model checking <model_checking.html>`_ gives the two Murphi models, what they check and what they leave out.
