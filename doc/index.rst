Deflate Engine Prototype
========================

These documents describe the FPGA prototype of the four-lane Deflate
compression engine. Read the specification first. The unit documents add the
micro-architecture of each unit, and the interface documents list what you
see at its ports and registers.

.. toctree::
   :maxdepth: 1
   :caption: Design

   specification
   interface
   design_review
   clocks_resets
   pins
   io_timing
   floorplan
   host
   bringup

.. toctree::
   :maxdepth: 1
   :caption: Units

   spec/lane_rtl
   spec/encoder
   spec/engine
   spec/mac
   spec/sdram
   spec/trace
   spec/usb
   spec/knobs

.. toctree::
   :maxdepth: 1
   :caption: Unit interfaces

   interface/engine
   interface/mac
   interface/sdram
   interface/trace
   interface/usb
   interface/knobs

.. toctree::
   :maxdepth: 1
   :caption: Verification

   model
   formal
   verification_units
   verification_top
   verification_trace
