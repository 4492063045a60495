# ----------------------------------------------------------------------
# bbrx.crossings.toml : crossing schemes and structure allowances
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Shift mode needs no entry. Its SDC holds the resets inactive, and with
# scan_en at 1 every flop takes its scan input, so nothing crosses there.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_adc_n", "rst_cfg_n"]
to     = ["u_rst_core.capture_n", "u_rst_adc.capture_n", "u_rst_cfg.capture_n"]
modes  = ["func"]
reason = "each reset port is captured asynchronously by the two-flop chain of its reset_sync and released on its own clock"

# ----------------------------------------------------------------------
# Reset partners
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_smp_cdc.u_adc_partner.own_flag", "u_smp_cdc.u_core_partner.own_flag",
          "u_reg_port.u_cfg_core.own_flag", "u_reg_port.u_core_cfg.own_flag",
          "u_reg_port.u_cfg_adc.own_flag", "u_reg_port.u_adc_cfg.own_flag"]
reason = "reset-occurred flag of one domain, a level held until the partner returns it, into the partner's sync_2ff"

# own_ack is the output of the partner-flag synchronizer, so its source
# register is u_partner_flag.q.
[[crossing]]
scheme = "synchroniser"
from   = ["u_smp_cdc.u_adc_partner.u_partner_flag.q", "u_smp_cdc.u_core_partner.u_partner_flag.q",
          "u_reg_port.u_cfg_core.u_partner_flag.q", "u_reg_port.u_core_cfg.u_partner_flag.q",
          "u_reg_port.u_cfg_adc.u_partner_flag.q", "u_reg_port.u_adc_cfg.u_partner_flag.q"]
reason = "acknowledgement of the partner's reset flag, a level returned into the partner's sync_2ff"

# ----------------------------------------------------------------------
# Symbol hand-over and slips, clk_adc and clk_core
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_smp_cdc.hand_req", "u_smp_cdc.core_hand_seen",
          "u_smp_cdc.slip_req", "u_smp_cdc.adc_slip_seen"]
reason = "request and acknowledgement toggles of the symbol and slip handshakes, each into the sync_2ff of a toggle_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_smp_cdc.core_held"]
reason = "slot-held levels, one sync_2ff a bit, and the two slots are independent of each other"

[[crossing]]
scheme   = "qualified"
from     = ["u_smp_cdc.hand_slot", "u_smp_cdc.hand_tag"]
gated_by = ["u_smp_cdc.hand_req"]
reason   = "slot and tag of a finished symbol, held without reset from the hand_req toggle until its acknowledgement returns"

[[crossing]]
scheme   = "qualified"
from     = ["u_smp_cdc.slip_dir", "u_smp_cdc.slip_target", "u_smp_cdc.slip_frame"]
gated_by = ["u_smp_cdc.slip_req"]
reason   = "slip request bus, held without reset from the slip_req toggle until its acknowledgement returns"

# ----------------------------------------------------------------------
# Register transfers, clk_cfg to clk_core
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.u_core_channel.req", "u_reg_port.u_core_side.ack"]
reason = "request and acknowledgement toggles of the clk_core register channel, each into a toggle_sync"

# access_clear[0] and access_data[0] both capture cfg_wdata[0] with the
# same enable, so synthesis keeps one flop under the first name.
[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.u_core_channel.op", "u_reg_port.access_select", "u_reg_port.access_clear[0]",
            "u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_data"]
to       = ["u_reg_port.u_core_side.*"]
gated_by = ["u_reg_port.u_core_channel.req"]
reason   = "operation and access fields, held without reset and changed only as the channel launches or an access starts, never under a clk_core transfer that uses them"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.window", "u_reg_port.clip", "u_reg_port.noise_floor", "u_reg_port.track_enable",
            "u_reg_port.loop_gains", "u_reg_port.dd_enable", "u_reg_port.dd_step",
            "u_reg_port.profile", "u_reg_port.llr_shift"]
to       = ["u_reg_port.u_core_side.*"]
gated_by = ["u_reg_port.u_core_channel.req"]
reason   = "clk_cfg setting copies for clk_core, held without reset, changed only as the channel launches a write or the first resend after a clk_cfg reset, and kept until the acknowledgement returns"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.u_core_side.response"]
gated_by = ["u_reg_port.u_core_side.ack"]
reason   = "status or table word, held without reset from the acknowledgement toggle until the next request"

# ----------------------------------------------------------------------
# Register transfers, clk_cfg to clk_adc
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.u_adc_channel.req", "u_reg_port.u_adc_side.ack"]
reason = "request and acknowledgement toggles of the clk_adc register channel, each into a toggle_sync"

# access_clear[1] is merged into access_data[1], which holds the same
# cfg_wdata bit, so the clear bit of STATUS arrives under that name.
[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.u_adc_channel.op", "u_reg_port.access_select", "u_reg_port.access_data[1]"]
to       = ["u_reg_port.u_adc_side.*"]
gated_by = ["u_reg_port.u_adc_channel.req"]
reason   = "operation, read select and clear bit, held without reset and changed only as the channel launches or an access starts, never under a clk_adc transfer that uses them"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.rx_enable", "u_reg_port.threshold", "u_reg_port.floor_level", "u_reg_port.frame_len"]
to       = ["u_reg_port.u_adc_side.*"]
gated_by = ["u_reg_port.u_adc_channel.req"]
reason   = "clk_cfg setting copies for clk_adc, held without reset, changed only as the channel launches a write or the first resend after a clk_cfg reset, and kept until the acknowledgement returns"

[[crossing]]
scheme   = "qualified"
from     = ["u_reg_port.u_adc_side.response"]
gated_by = ["u_reg_port.u_adc_side.ack"]
reason   = "status word, held without reset from the acknowledgement toggle until the next request"

# ----------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[16]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]",
          "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]",
          "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "no register is wider than 16 bits, so the upper read half carries only the ID 0x42425258, whose 0 bits are these"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
          "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]",
          "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register holds bits above 15, so nothing reads the upper write half"

