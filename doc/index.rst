Adamello-IOTLB
==============

Adamello-IOTLB is the dirty-logging stage-2 translation cache of one quadrant of the server I/O die, hardened as the block ``iotlb`` in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   units
   integration
   design_review
   models
   pin_order
   pin_order_eco

*Specification* explains how the block works and how it is laid out and timed. *Interface* gives everything seen at the ports and registers, and *Units and their connections* the units and the signals between them. *Integration notes* are for the chip team. *Design review* lists the faults found in the plan and the tests that cover them, *Protocol models* the Murphi models of the harvest and fill protocol and what they found, and *Pin order* and *Pin order of the ECO revision* each signal pin's edge, order, layer and place, written from each revision's final database by ``scripts/pin_order.tcl``. The ECO revision keeps the base revision's pins, and the two tables agree row for row.
