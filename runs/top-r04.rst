Top run 4: placement on the final tile outline
==============================================

The top was placed at 384.48 x 249.48 um on the 82.62 um tiles of tile run 8: two rows of four tiles with 10 um
channels, the south row R0 and the north row MX, and the 16 SRAMs in eight mirrored pairs on the band's center line.

Placed timing at SS with 5% OCV and 35 ps setup uncertainty, tiles by their placed-tile Liberty (an estimate)::

    wns 33.4 ps
    tns 0.0 ps
    area Design area 66056 um^2 69% utilization.

The area figure counts the tiles and SRAMs. The worst path is the sample input's ready: ``sin_tvalid`` after its 530 ps
budget through four gates to ``u_sample_in/sin_tready``. The next are the sample writer's read select to the SRAM pins of
bank 12 (+105 ps). The ring crossings keep 939 ps or more of their bound.

.. image:: top-r04-place.png
   :width: 420

Tiles (pink), the arbiter with its banks and SRAMs (orange), the LLR output (teal), the sequencer (violet), the sample
writer (yellow) and the ring node (green).

Not run: clock tree, routing and sign-off beyond ``signoff run --early`` on the synthesized netlist (SIGNOFF PARTIAL),
which does not judge paths into and out of the tiles.
