Segment finder specification
============================

The segment finder is one Verilog source that builds two images for the
LFE5U-85F (speed grade 8, CABGA756). The top-level parameter ``IMAGE``
selects ``PHI`` or ``THETA``. Both images share the shell (links, clocking,
SDRAM, Ethernet, register bus and supervisor) with identical hierarchy
names, pins and fixed placement regions, which the flow applies to both
images (section Floorplan). Only the trigger core between the link
receivers and the output framers differs.

We follow the processing of the reference talk "FPGA implementation of the
HL-LHC CMS Drift Tubes Level-1 Trigger Algorithm" (sections Grouping,
Prediction, Linear regression, Filtering, Matching and Global coordinates).

.. include:: spec/overview.rst
.. include:: spec/segment.rst
.. include:: spec/clocking.rst
.. include:: spec/crossings.rst
.. include:: spec/links.rst
.. include:: spec/grouping.rst
.. include:: spec/sl_fit.rst
.. include:: spec/sl_front_rtl.rst
.. include:: spec/ghost_filter.rst
.. include:: spec/ghost_filter_rtl.rst
.. include:: spec/matcher.rst
.. include:: spec/refit.rst
.. include:: spec/matcher_refit_rtl.rst
.. include:: spec/chamber_filter.rst
.. include:: spec/global_coords.rst
.. include:: spec/output.rst
.. include:: spec/chamber_back_rtl.rst
.. include:: spec/budget.rst
.. include:: spec/carry_map.rst
.. include:: spec/control_sets.rst
.. include:: spec/register_bus.rst
.. include:: spec/sdram.rst
.. include:: spec/figures.rst
.. include:: spec/verification.rst
.. include:: spec/testbench.rst
.. include:: spec/verification_protocols.rst
