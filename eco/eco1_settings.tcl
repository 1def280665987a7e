# METAL FIX 1
set eco_name eco1
set eco_scope u_regs/                ;# instances of the register file, whose RTL the fix changes
set eco_signal_layers M2-M4          ;# layers of the new guides, so that M6 and up keep their masks
