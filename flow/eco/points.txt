# ============================================================================
# points.txt
# Points of release 2.2 that differ from release 2.1
# ============================================================================

# Next state that the change alters, by item
differs  u_seq.restart_enable             A  a command with ENABLE clear clears the staged ENABLE
differs  u_regs.pending_command           C  a W1C write of BEAM_STALL sends a command
differs  u_regs.config_load               C  the same write starts the transfer at once
differs  u_regs.read_data[6]              C  STATUS bit 6 reads BEAM_STALL
differs  u_regs.read_data[8]              D  REVISION bit 0 reads 0
differs  u_regs.read_data[9]              D  REVISION bit 1 reads 1

# Registers that release 2.1 does not have
new      u_regs.pending_clear_beam_stall  C  W1C of BEAM_STALL waiting for the transfer
new      u_regs.config_hold[80]           C  its bit in the configuration holding register
new      u_regs.command[80]               C  its bit in the core's command
new      u_beam_out.take_expect           C  read pointer bit 0 if this cycle's pair is taken
new      u_beam_out.stall                 C  the core's BEAM_STALL flag
new      u_regs.status_hold[52]           C  the flag in the status holding register
new      u_regs.status_copy[52]           C  its copy on the APB side
