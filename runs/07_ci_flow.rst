CI flow checks
==============

``make ci-flow`` synthesizes the quad, builds its floorplan, power grid and
global placement, and reads the SDC of every sign-off mode on the placed
database. It ran from a clean build in 8 minutes and passed. It fails on a
constraint that matches nothing, an unconstrained endpoint or a port without a
budget (``check_setup`` must print nothing), an illegal macro (placed, on grid,
inside the core, no overlap), and an unconnected supply pin.

Each failure was shown once on an edited copy of the flow and constraints under
``build/``, with nothing in the repository changed:

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - both output delays of the link outputs deleted
     - ``check_setup in mode flow found problems: 140 output ports missing set_output_delay, 140 unconstrained endpoints``
   * - ``get_ports rst_n`` written as ``get_ports rstn``
     - ``flow: ERROR constraint matches nothing: get_ports rstn``
   * - one SRAM skipped by the placement loop
     - ``flow: ERROR illegal macro placement: ... u_sram.u_macro is not placed``
   * - one SRAM moved 40 um over another
     - ``[ERROR MPL-0041] ... Found overlap with other macros``
   * - one SRAM moved past the core edge
     - ``[ERROR MPL-0034] Cannot place ... outside of the core``
   * - the VDDARRAY! connection removed
     - ``flow: ERROR unconnected supply pin ... VDDARRAY! (x4)``

Not caught. Removing only the ``-max`` output delay of a port leaves it
constrained as far as ``check_setup`` is concerned, so the flow does not fail.
The early sign-off run checks the budgets themselves.
