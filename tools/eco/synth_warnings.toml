# Synthesis warnings of lic_engine

# Each entry is one Warning line of gatesyn's log, matched by message id, source file and signal. Line numbers are
# not compared, because the release 1.1 patch moves lines. An assertion named here is in the entry's file.

# Slot counter of ingest
[[warning]]
id = "SV-276"
file = "rtl/lic_ingest.sv"
signal = "coded_q"
text = 'this read of coded_q can pass the end of \[5:0\]'
reason = """
The index is the slot counter slot_q. The reset clears it and it wraps from 5 to 0, so it never reaches 6 or 7
outside reset. Harmless."""
assertion = "a_slot_in_range"

[[warning]]
id = "SV-276"
file = "rtl/lic_ingest.sv"
signal = "alive_next_q"
text = 'this read of alive_next_q can pass the end of \[5:0\]'
reason = """
The index is the slot counter slot_q, which stays below 6 outside reset as for coded_q. Harmless."""
assertion = "a_slot_in_range"

# Emission state of the range coder
[[warning]]
id = "SV-276"
file = "rtl/lic_range_coder.sv"
signal = "bank_pending"
text = 'this read of bank_pending can pass the end of \[0:5\]'
reason = """
The index is the stripe number of the token in cycle 16. A live token (a pixel or a flush) carries the slot
number that ingest gave it, below 6. A bubble can carry any number after reset, because the token registers before
cycle 9 have no reset, but a bubble emits no byte in the cut steps and skips the bank write, so its read is never
used. Harmless."""
assertion = "a_live_stripe"

[[warning]]
id = "SV-276"
file = "rtl/lic_range_coder.sv"
signal = "bank_count"
text = 'this read of bank_count can pass the end of \[0:5\]'
reason = """
Same index and reason as bank_pending: only a live token uses what it reads, and a live token carries a slot
number. Harmless."""
assertion = "a_live_stripe"

[[warning]]
id = "SV-276"
file = "rtl/lic_range_coder.sv"
signal = "bank_held_byte"
text = 'this read of bank_held_byte can pass the end of \[0:5\]'
reason = """
Same index and reason as bank_pending. Harmless."""
assertion = "a_live_stripe"

[[warning]]
id = "SV-276"
file = "rtl/lic_range_coder.sv"
signal = "bank_held"
text = 'this read of bank_held can pass the end of \[0:5\]'
reason = """
Same index and reason as bank_pending. Harmless."""
assertion = "a_live_stripe"

# Waiting bytes and byte counts of the packer
[[warning]]
id = "SV-276"
file = "rtl/lic_packer.sv"
signal = "bank_bytes"
text = 'this read of bank_bytes can pass the end of \[0:5\]'
reason = """
The index is the stripe number of the pass in cycle 20. The waiting bytes reach the FIFO and the banks only in a
pass that moves bytes (live), and such a pass carries a slot number, below 6. A bubble's stripe number can be any
value after reset, as in the range coder, but its pass writes no word and no bank. Harmless."""
assertion = "a_live_stripe"

[[warning]]
id = "SV-276"
file = "rtl/lic_packer.sv"
signal = "bank_count"
text = 'this read of bank_count can pass the end of \[0:5\]'
reason = """
Same index as bank_bytes. The waiting count sets the word count, which is 0 for a pass that is not live, and the
byte count of a first pass, which is written at the same stripe number and is dropped there when that number
passes the end. Harmless."""
assertion = "a_live_stripe"

[[warning]]
id = "SV-276"
file = "rtl/lic_packer.sv"
signal = "s20_early_bytes"
text = 'this read of s20_early_bytes can pass the end of \[1:0\]'
reason = """
The byte at j - waiting_count is read only when that index is below s20_early_count. The early count is the number
of bytes that the first two cut steps of the range coder emit, at most 2, so the index is 0 or 1. Harmless."""
assertion = "a_early_count"

[[warning]]
id = "SV-250"
file = "rtl/lic_packer.sv"
signal = "s20_early_bytes"
text = 'this index never lies in \[1:0\]'
reason = """
The message names no signal, and the one in the SV-276 warning of the same line is taken. For bytes 5 to 7 of
the loop the index j - waiting_count is at least 2. Such a read would need an early count above 2, so these
branches are never taken. Harmless."""
assertion = "a_early_count"

[[warning]]
id = "SV-276"
file = "rtl/lic_packer.sv"
signal = "s20_late_bytes"
text = 'this read of s20_late_bytes can pass the end of \[2:0\]'
reason = """
The byte at j - waiting_count - s20_early_count is read only when that index is below s20_late_count, a 2-bit
count, so the index is at most 2. The synthesis does not take the branch condition into account. Harmless, by
the code alone."""

[[warning]]
id = "SV-276"
file = "rtl/lic_packer.sv"
signal = "st_bytes"
text = 'this read of st_bytes can pass the end of \[5:0\]'
reason = """
The index is the stripe number of the pass. The byte count read there is used only by a live pass that does not
start a stream (s20_first reads 0), and a live pass carries a slot number. Harmless."""
assertion = "a_live_stripe"

# APB response at power-up
[[warning]]
id = "FLOW-064"
file = "rtl/lic_apb_regs.sv"
signal = "apb_pslverr"
text = 'in runs from power-up the cells give x at apb_pslverr and 3 more where the text has a value'
reason = """
The synthesis runs the design from power-up on random inputs. Until the APB port reset has cleared apb_pready,
the choice that loads the APB response registers is unknown, and the cells give x where the RTL takes one arm. The port reset clears apb_pready, apb_pslverr and apb_prdata from the third apb_clk edge after apb_rst_n
falls (interface specification, section Resets), and outputs are judged only after that. The unknown-state run of
the own checks (xprop) starts every register unknown and finds apb_pready and apb_pslverr known from the eighth
edge of the reset on. Harmless."""

# Clock gates
[[warning]]
id = "OUT-012"
signal = "ICGx1_ASAP7_75t_R"
text = 'module lic_engine holds 5 of the dont_use cell ICGx1_ASAP7_75t_R'
reason = """
The five clock gates are placed by lic_clock_gate, as u_config_gate of the registers and u_config_gate,
u_config_hold_gate, u_status_hold_gate and u_snap_gate of the crossings. The synthesis script bars ICG cells
only so that no other clock gate is inferred, and keeps the instantiated ones. Meant."""
