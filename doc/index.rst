Skua-RS
=======

Skua-RS is the snoop-filter ring stop of the chip's 32-stop snoop ring. It
passes ring flits in one cycle, delivers copies to its core pair and homes 1/32
of the line addresses in four filter banks.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   handoff
   models
   reference
   tables
   design_review
   release-1.0
   release-1.1
