Columnar-AGC
============

Columnar-AGC measures the TRS bursts of eight 5G NR carriers and presets
each carrier's gain, timing, frequency and channel estimator filter, in ASAP7
at 1228.8 MHz. These documents describe it. A measured figure names the run
that made it, and the records of the runs that decided something are in
``runs/``.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Interface specification <interface.rst>`_
     - ports, registers, processing and resets, as seen from outside
   * - `Plan <plan.rst>`_
     - floorplan, clock plan, timing budgets, power grid and test structure,
       with their derivations, and the measured results of each level
   * - `Design review <design_review.rst>`_
     - findings of the design review, their fixes and the checks that cover
       them
   * - `Integration notes <integration.rst>`_
     - views, pins, supplies, clocks, resets, test and boundary budgets for
       the chip team
