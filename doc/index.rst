Mehsana-L2P
===========

Mehsana-L2P is the chunk-map remapper of the inline-dedup flash array
controller. It keeps the map from LBA to chunk ID for resolved 4 KiB writes
and reports every change of a chunk's reference count, at one update per
cycle at 1.0 GHz in ASAP7.

* `Mehsana-L2P specification <specification.html>`_ describes the design,
  its floorplan, clocking, power and timing plans, and its verification.
* `Mehsana-L2P interface <interface.html>`_ specifies the ports, protocols,
  registers and data formats, and the outcome of every request.
* `Protocol models <models.html>`_ describes the Murphi models of the fill
  path and the slice pipeline.
* `Design review <design_review.html>`_ lists the faults found in the
  architecture and how each is fixed and covered.
* `Integration notes <integration.html>`_ gives what chip integration needs
  to place, clock, reset and supply the block.
