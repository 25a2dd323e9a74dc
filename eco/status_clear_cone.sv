// STATUS clear cone

// The logic that the change adds to the base's command handler, with the
// registers and the queue gate's enable that it reads as inputs. Each input
// carries the name of the u_cmd register whose output feeds it.
module status_clear_cone (
  input  logic [2:0]  state,
  input  logic [1:0]  owner,
  input  logic        pend_tag,
  input  logic        out_tag,
  input  logic [16:0] work_address,
  input  logic [7:0]  lost_reports,
  input  logic        queue_enable,
  output logic [7:0]  lost_kept,
  output logic        queue_gate
);

  // Codes of READ_DATA and OWNER_RESPONSE in rxfe_cmd
  localparam logic [2:0] READ_DATA      = 3'd6;
  localparam logic [1:0] OWNER_RESPONSE = 2'd1;

  logic status_read;

  // A response word formed in READ_DATA at address 3 is the STATUS word
  assign status_read = (state == READ_DATA) & (owner == OWNER_RESPONSE) & (pend_tag == out_tag) &
                       (work_address == 17'd3);

  // Restart the count into the adder, and clock the queue bank for it
  assign lost_kept  = lost_reports & {8{~status_read}};
  assign queue_gate = queue_enable | status_read;

endmodule
