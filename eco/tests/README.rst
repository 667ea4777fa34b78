ECO test cases
==============

``make_touched_cases.py`` writes both layouts of this folder.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Expected result
   * - ``touched_base.def`` against ``touched_over.def``
     - ``make eco-touched-bad-case``
     - fails, with 2 of 40 cells added or moved (5%, over the 3% limit)
