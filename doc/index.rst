paterna-ssp
===========

paterna-ssp is the SSP target proxy of a SAS drive-emulator chip, built in
IHP SG13G2 at 150 MHz. It terminates two SAS lanes, answers every WRITE with
its own XFER_RDY, and passes commands and write data in offset order to an
emulation backend.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   models
   design_review
   flow
   integration
