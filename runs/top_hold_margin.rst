Top D1: the first sign-off after the M-2 change, and the top's hold margin
=========================================================================

D1 ran ``make signoff SIGNOFF_ARGS=--record`` in the working build at commit 1632bb3, after the RTL change for review item M-2 (a63d5df) and the new testbench (6330cac).
The bank had not changed and gave SIGNOFF PASS with 28 checks.
The top was laid out again from the new RTL and gave SIGNOFF PASS with 30 checks, with setup +23.4 ps and hold +3.2 ps.

The project's flat timing on D1's netlists and parasitics then failed:

.. code-block:: text

   FAIL: hold slack -1.3 ps in func FF at u_fill_ctrl.buffer[373]$_DFF_P_/D, 1 endpoints
   flat_timing: FAIL, worst setup slack 13.8 ps (func SS), worst hold slack -1.3 ps (func FF)

The endpoint is a fill buffer register behind the fill port's clock gate, whose branch arrives after the register mean, and its data comes from the ``fill_data`` port with a minimum input delay of zero.
Sign-off times the top alone and counts the port budget from the mean arrival at the top's registers, while the flat session counts it from the registers of both levels, which lie a few picoseconds earlier.
The flow repairs hold with a margin of 15 ps on its own estimate after global routing, and sign-off's extracted figure came out 12 ps lower.

The top's hold margin was raised to 25 ps (``HOLD_SLACK_MARGIN`` in the top's flow settings).

.. list-table:: Top, first revision, worst slack
   :header-rows: 1

   * - Figure
     - D1 (margin 15 ps)
     - D2 (margin 25 ps)
   * - Sign-off setup at SS
     - +23.4 ps
     - +22.9 ps
   * - Sign-off hold at FF
     - +3.2 ps
     - +7.1 ps
   * - Flat setup, flat hold
     - +13.8 ps, -1.3 ps
     - +13.4 ps, +1.4 ps

D2 is the timing and logic groups of sign-off (``--only timing,logic``) and the flat timing check, on the layout rebuilt with the new margin.
The margin gained 3.9 ps of hold for 10 ps asked, because the repair pads the estimate and the extra delay shrinks after extraction.
The flat hold of +1.4 ps passes with little to spare, and the second revision's ECO repairs hold with a margin of 5 ps for the same reason.
