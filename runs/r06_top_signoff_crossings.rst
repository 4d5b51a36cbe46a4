First sign-off of the top level
===============================

The top's sign-off was run without the decks on the layout of commit `0c053c4`. Three checks
failed, and two of them led to changes after RTL freeze.

crossings
  The raw `rst_n` pin reached 24 registers and clock-gate enables of the ingress ports
  (`ready_q`, `skid_valid`, `write_ptr`, `u_skid_gate0` and `u_skid_gate1` of each port),
  because the skid register's load used `rxN_ready`, which the pin gates. The load now uses the
  registered ready. The pin still holds `rxN_ready` low at once, and a beat that the skid
  register takes in the cycles before the synchronized reset acts is cleared by that reset.
  Two entries of the configuration also named nets in place of registers (the interrupt level
  and the matrix registers).

equiv
  The clock pins of the four coefficient SRAMs differed from the synthesized netlist. The
  script that hangs them on the register tree picked the nearest flop's clock net, which could
  lie behind a clock gate, so an SRAM's clock stopped with that gate's enable. The script now
  takes only flops on branches that reach the clock port through buffers alone.

structure
  The two byte-address bits of APB are unread, as the specification ignores them, and are now
  allowed by name with that reason.

The bench passed on the changed RTL in the simulator before the layout was rebuilt.
