# Metal revision 1: ID 0x58544302 and STATUS.INPUT_STALL, on spare cells
#
# One gate a line: KIND NAME PIN=NET. NET is a net of the base layout, named
# as synthesis named it, port:NAME (behind the input's port buffer), an
# INSTANCE/PIN of the base, or a new net (eco_*).
# @INSTANCE/PIN on an output takes that pin over from its net. A flop's NAME
# is the register of the new RTL that it becomes.

# Reset delayed by one cycle: D is the core reset of the register unit
# (_025250_, the inverted QN of reset_registers).
flop registers.reset_delayed$_DFF_P_ D=_025250_ QN=eco_reset_delayed_n

# INPUT_STALL: set by pix_in_valid (behind its port buffer) and not
# pix_in_ready (_022150_, QN of the input unit's pix_in_ready register)
# outside the first cycle after a core reset; kept unless a STATUS write
# (_025312_: a decoded write to the configuration space; _025693_: word 6)
# carries bit 1 (_024949_: held_data[1]); cleared in a core reset
# (_021953_: QN of reset_registers).
and  eco_stall_seen   A=port:pix_in_valid B=_022150_ Y=eco_stall_seen
and  eco_status_write A=_025312_ B=_025693_ Y=eco_status_write
aoi  eco_stall_kept   A1=eco_status_write A2=_024949_ B1=eco_stall_flag_n B2=eco_stall_flag_n Y=eco_stall_kept
ao   eco_stall_any    A1=eco_stall_seen A2=eco_reset_delayed_n B=eco_stall_kept Y=eco_stall_any
and  eco_stall_next   A=eco_stall_any B=_021953_ Y=eco_stall_next
flop registers.input_stall_flag$_DFFE_PP_ D=eco_stall_next QN=eco_stall_flag_n

# Read data bit 1: the ID word (_025691_) or the STATUS word (_025694_ is
# its complement) with the flag, on a valid read (_082032_ is its
# complement), or the bit as before (_082049_).
oai  eco_read_select  A1=_025694_ A2=eco_stall_flag_n B=_025692_ Y=eco_read_select
inv  eco_read_valid   A=_082032_ Y=eco_read_valid
ao   eco_read_bit1    A1=eco_read_valid A2=eco_read_select B=_082049_ Y=@registers.acknowledge_data[1]$_DFF_P_/D

# Read data bit 0: cleared for the ID word (_025692_ is its complement).
and  eco_read_bit0    A=_082047_ B=_025692_ Y=@registers.acknowledge_data[0]$_DFF_P_/D
