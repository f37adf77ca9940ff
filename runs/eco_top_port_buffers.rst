Top E2: held port buffers and hold padding leave the output ports slow
=====================================================================

The first ECO round of the top ran on a copy of the first revision's final top (C6), with the second revision's bank views, under ``build/eco_dev``.
It repaired slew and then hold, with no slew margin.

Before the round, 22 pins were over 75 ps at SS and none at FF, on the parasitics of C6's sign-off, the worst 91.7 ps at ``rebuffer16140/A``:

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Cause
   * - Output ports ``ld*_resp_data``, ``evict_data``
     - 12
     - the port's own buffer (BUFx2 at ``ld0_resp_data[81]``) drives 5 fF and 28 um of wire
   * - Nets that drive an output port
     - 6
     - the outputs of the same buffers
   * - Nets from a repair buffer
     - 3
     - a BUFx6f drives 74 um of wire (21.4 fF) to another buffer and to ``u_bank2/st_be[1]``
   * - Bank input pin
     - 1
     - ``u_bank2/st_be[1]``, on that net

After the round the check on freshly extracted parasitics found 23 pins over the limit at SS, the worst 81.8 ps at ``ld1_resp_data[66]``: 11 output ports, 4 nets that drive them and 8 nets from buffers.
Slew repair left twelve drivers over the limit, such as the buffer of ``ld0_resp_data[104]``.
The flow holds every port buffer (dont_touch, set before the clock tree) so that repair keeps it, and a held cell cannot be resized either.
Hold repair then padded 412 endpoints that met hold narrowly, partly by taking drivers down a size, which slowed nets that slew repair had already passed.
Setup stayed at +31.8 ps and hold at +10.8 ps at FF.

The round now frees the port buffers while it repairs and holds them again before it writes the database, and it repairs hold before slew.
The next run is recorded in the second-round record of the top.
