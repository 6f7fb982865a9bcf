R03: shift mode and the register acknowledge
============================================

The first placement (RTL of commit 368563d) met the functional mode but missed the shift mode by
510 ps on one path, from the ``reg_rst_n`` pin to the ``reg_ack`` pin:

.. code-block:: text

   startpoint: reg_rst_n (input, 5000 ps input delay)
   endpoint:   reg_ack (output, 5000 ps output delay)
   path:       u_reg_reset (test-mode bypass) -> u_port AND gate -> reg_ack
   slack:      -510 ps (shift, SS)

``reg_ack`` was gated with the port's synchronised reset, and in test mode the reset synchroniser
passes the pin straight through. The path was therefore combinational from pin to pin, with 5 ns
of input and 5 ns of output budget in a 10 ns period.

Fix (commit 19b2c4a): ``reg_ack`` is driven from its register alone, which the synchronised reset
clears one edge later. The bench's handshake checks pass unchanged, and the next placement met
setup in the shift mode.
