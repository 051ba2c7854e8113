diff --git a/signoff/mfnr.common.toml b/signoff/mfnr.common.toml
--- a/signoff/mfnr.common.toml
+++ b/signoff/mfnr.common.toml
@@ -81,6 +81,13 @@ scheme = "synchroniser"
 from = ["u_apb_regs.req_reg", "u_apb_regs.ack_reg", "u_apb_regs.need_reg", "u_apb_regs.cfg_next_valid", "u_apb_regs.active_reg", "u_apb_regs.tag_err_reg"]
 reason = "request and acknowledge of the configuration handshake, and status levels read over APB"
 
+[[crossing]]
+scheme = "synchroniser"
+from = ["u_apb_regs.tag_clear_req"]
+to = ["u_apb_regs.u_sync_clear.stage1_reg"]
+modes = ["func"]
+reason = "TAG_ERR clear request, one pclk cycle long, into a two-stage synchronizer and a rising-edge detector on clk; pclk is at most half of clk"
+
 [[crossing]]
 scheme = "qualified"
 from = ["u_apb_regs.committed"]
