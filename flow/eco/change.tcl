# ============================================================================
# change.tcl
# Release 2.2 logic as spare cells on the 2.1 base
# ============================================================================

# Sources: q:REGISTER is its output, d:REGISTER the net that fed its D pin
# in the base, fn:NAME a base net found by its function (fn:NAME- its
# complement, see functions.txt), g:NAME the output of a gate below. Each
# cell goes to the nearest cluster of its anchor, a register or g:GATE, that
# still has a free spare of its type. The pointer bit's buffer takes the one load that
# the fanout limit leaves on the register. The flag sits with the status
# registers that read it, and a spare buf_4 drives the held pair across the
# block from the beam output.

# ============================================================================
# Flip-flops
# ============================================================================

# name                                clock     reset                                   anchor
set eco_flops {
  {u_regs.pending_clear_beam_stall    apb_clk   u_regs.pending_clear_frame_error        u_regs.pending_clear_frame_error}
  {u_regs.config_hold[80]             apb_clk   none                                    u_regs.config_hold[29]}
  {u_regs.status_copy[52]             apb_clk   u_regs.status_copy[51]                  u_regs.status_copy[51]}
  {u_regs.command[80]                 core_clk  none                                    u_regs.command[29]}
  {u_regs.status_hold[52]             core_clk  none                                    u_regs.status_hold[51]}
  {u_beam_out.take_expect             core_clk  u_beam_out.read_pointer[0]              u_beam_out.read_pointer[0]}
  {u_beam_out.stall                   core_clk  u_beam_out.read_pointer[0]              u_regs.status_hold[51]}
}

# ============================================================================
# Gates
# ============================================================================

# name                 cell     inputs                                                        output                            anchor
set eco_gates {
  {new_clear_n          nand2_1  {A fn:write_status B fn:pwdata6}                              -                                 u_regs.pending_clear_frame_error}
  {load_n               inv_2    {A q:u_regs.config_load}                                      -                                 u_regs.pending_clear_frame_error}
  {pending_keep_n       nand2_1  {A q:u_regs.pending_clear_beam_stall B g:load_n}              -                                 u_regs.pending_clear_frame_error}
  {pending_next         nand2_1  {A g:new_clear_n B g:pending_keep_n}                          d:u_regs.pending_clear_beam_stall u_regs.pending_clear_frame_error}
  {hold_next            mux2_1   {A0 q:u_regs.config_hold[80] A1 q:u_regs.pending_clear_beam_stall S q:u_regs.config_load}
                                                                                               d:u_regs.config_hold[80]          u_regs.config_hold[29]}
  {command_old_n        inv_2    {A d:u_regs.pending_command}                                  -                                 u_regs.pending_command}
  {command_pending_next nand2_1  {A g:command_old_n B g:new_clear_n}                           d:u_regs.pending_command          u_regs.pending_command}
  {load_old_n           inv_2    {A d:u_regs.config_load}                                      -                                 u_regs.config_load}
  {load_next            o21ai_1  {A1 fn:config_idle- A2 g:new_clear_n B1 g:load_old_n}         d:u_regs.config_load              u_regs.config_load}
  {copy_next            mux2_1   {A0 q:u_regs.status_copy[52] A1 q:u_regs.status_hold[52] S fn:status_capture}
                                                                                               d:u_regs.status_copy[52]          u_regs.status_copy[51]}
  {read_term_n          nand3_1  {A fn:psel B fn:status_word C q:u_regs.status_copy[52]}       -                                 u_regs.read_data[6]}
  {read_old_n           inv_2    {A d:u_regs.read_data[6]}                                     -                                 u_regs.read_data[6]}
  {read_next            nand2_1  {A g:read_old_n B g:read_term_n}                              d:u_regs.read_data[6]             u_regs.read_data[6]}
  {command_next         mux2_1   {A0 q:u_regs.command[80] A1 q:u_regs.config_hold[80] S fn:config_capture}
                                                                                               d:u_regs.command[80]              u_regs.command[29]}
  {status_hold_next     mux2_1   {A0 q:u_regs.status_hold[52] A1 q:u_beam_out.stall S q:u_regs.status_load}
                                                                                               d:u_regs.status_hold[52]          u_regs.status_hold[51]}
  {pointer              buf_2    {A q:u_beam_out.read_pointer[0]}                              -                                 u_beam_out.read_pointer[0]}
  {expect_next          xor2_1   {A g:pointer B fn:beam_valid}                                 d:u_beam_out.take_expect          u_beam_out.read_pointer[0]}
  {held                 xor2_1   {A g:pointer B q:u_beam_out.take_expect}                      -                                 u_beam_out.read_pointer[0]}
  {held_drive           buf_4    {A g:held}                                                    -                                 g:held}
  {clear_n              nand2_1  {A q:u_regs.command_valid B q:u_regs.command[80]}             -                                 u_regs.status_hold[51]}
  {stall_next_n         a21oi_1  {A1 q:u_beam_out.stall A2 g:clear_n B1 g:held_drive}          -                                 u_regs.status_hold[51]}
  {stall_next           inv_2    {A g:stall_next_n}                                            d:u_beam_out.stall                u_regs.status_hold[51]}
  {enable_n             inv_2    {A q:u_regs.command[78]}                                      -                                 u_seq.restart_enable}
  {restart_old_n        inv_2    {A d:u_seq.restart_enable}                                    -                                 u_seq.restart_enable}
  {restart_next         a21oi_1  {A1 q:u_regs.command_valid A2 g:enable_n B1 g:restart_old_n}  d:u_seq.restart_enable            u_seq.restart_enable}
}

# ============================================================================
# Revision
# ============================================================================

set eco_revision 0x02
