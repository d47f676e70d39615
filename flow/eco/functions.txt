# ============================================================================
# functions.txt
# Logic of the base netlist that the change reuses
# ============================================================================

# APB decode and write data
write_status    P('apb_psel') & P('apb_penable') & P('apb_pwrite') & word(2)
status_word     word(2)
psel            P('apb_psel')
pwdata6         P('apb_pwdata[6]')

# Handshakes
config_idle     ~Q('u_regs.config_load') & ~Q('u_regs.config_launch') & ~Q('u_regs.config_request') & ~Q('u_regs.u_config_ack_sync.stage2')
config_capture  Q('u_regs.u_config_request_sync.stage2') & ~Q('u_regs.config_seen')
status_capture  Q('u_regs.u_status_request_sync.stage2') & ~Q('u_regs.status_seen')

# Beam output
beam_valid      Q('u_beam_out.count[0]') | Q('u_beam_out.count[1]') | Q('u_beam_out.count[2]')
