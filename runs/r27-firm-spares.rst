r27: spares held in place, stopped at global route
==================================================

``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` and its twin ``make gds THREADS=7`` ran in
two fresh clones of commit 091e521, which counts the receive and SPI clock muxes at their pad
sites in the spare plan and holds every spare FIRM after placement (r26's two spare-check
failures). Both stopped in the global-route stage, at the placement check after the antenna
repair:

::

    spare cells: 128 groups (125 planned, 3 added for 3 cells beyond 144.0 um), 1664 cells, 3840 inputs on tie cells before the sharing
    ...
    [WARNING DPL-0005] Overlap check failed (1).
    [WARNING DPL-0011] Padding check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.
    Error: groute.tcl, 76 DPL-0033

The two builds were equal up to there (``3_place.odb`` checksums match). The tree stage's
database passed ``check_placement``, so the overlap came from a cell that a global-route repair
placed against a fixed spare. Commit 6080e0b leaves the spares PLACED, as in r26, and allows a
group's cells 60 um from its centre, since the later legalizations moved one spare 46.5 um
away in r26. The mux sites stay in the plan: after the tree stage of a trial of 091e521 on the
same floorplan, every logic cell lay within 143.5 um of a group's centre, the SPI clock mux
included. Not run: everything after global route.
