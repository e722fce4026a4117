// Command FIFO with LBA format lookup, read by the walker and by the engine.
module cmd_intake
  import pembroke_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // COMMAND PORT
  input  logic            cmd_valid,
  output logic            cmd_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]    cmd_data,              // bits 127:116 are reserved
  // verilator lint_on UNUSEDSIGNAL

  // CONFIGURATION
  input  logic            cmd_enable,
  input  logic [3:0][6:0] lbaf,

  // READERS
  output logic            walk_cmd_valid,
  output cmd_info_t       walk_cmd,
  input  logic            walk_cmd_take,
  output logic            eng_cmd_valid,
  output cmd_info_t       eng_cmd,
  input  logic            eng_cmd_take
);

  // FORMATS AS THEY ACT
  // Each format is decoded from its register ahead of the lookup, so the late cmd_data only selects.
  logic [3:0][2:0] format_md_words;
  logic [3:0][1:0] format_pi_type;
  logic [3:0]      format_has_pi;
  logic [3:0]      format_insert_builds;         // insert builds the whole metadata, no list

  for (genvar f = 0; f < 4; f++) begin : g_format
    logic [2:0] md_words;
    logic [2:0] pi_words;

    assign md_words = (lbaf[f][3:1] > 3'd4) ? 3'd0 : lbaf[f][3:1];

    always_comb begin
      case (lbaf[f][5:4])
        PI_8B:   pi_words = 3'd1;
        PI_16B:  pi_words = 3'd2;
        default: pi_words = 3'd0;
      endcase
    end

    assign format_md_words[f] = md_words;
    assign format_has_pi[f] = (pi_words != 3'd0) && (md_words >= pi_words);
    assign format_pi_type[f] = format_has_pi[f] ? lbaf[f][5:4] : PI_NONE;
    assign format_insert_builds[f] = (pi_words != 3'd0) && (md_words == pi_words);
  end

  // FORMAT LOOKUP
  logic [1:0] index;
  logic [1:0] requested_action;
  logic [1:0] action;
  cmd_info_t  accepted;

  assign index = cmd_data[81:80];
  assign requested_action = (cmd_data[83:82] == 2'd3) ? ACT_PASS : cmd_data[83:82];
  assign action = format_has_pi[index] ? requested_action : ACT_PASS;

  always_comb begin
    accepted.cid = cmd_data[15:0];
    accepted.slba = cmd_data[63:16];
    accepted.nlb = cmd_data[79:64];
    accepted.action = action;
    accepted.apptag = cmd_data[99:84];
    accepted.appmask = cmd_data[115:100];
    accepted.data_4k = lbaf[index][0];
    accepted.md_words = format_md_words[index];
    accepted.pi_type = format_pi_type[index];
    accepted.pi_first = lbaf[index][6];
    accepted.meta_list = (format_md_words[index] != 3'd0) && !((requested_action == ACT_INSERT) && format_insert_builds[index]);
  end

  // FIFO CONTROL
  // Each reader has its own pointer and count, and an entry is free again once both have taken it.
  logic       ready_q;
  logic       push;
  logic       walk_pop;
  logic       eng_pop;
  logic [1:0] write_ptr;
  logic [1:0] walk_ptr;
  logic [1:0] eng_ptr;
  logic [2:0] walk_count;
  logic [2:0] eng_count;
  logic [2:0] walk_count_next;
  logic [2:0] eng_count_next;

  assign cmd_ready = ready_q & rst_n;
  assign push = cmd_valid & cmd_ready;
  assign walk_cmd_valid = walk_count != 3'd0;
  assign eng_cmd_valid = eng_count != 3'd0;
  assign walk_pop = walk_cmd_take & walk_cmd_valid;
  assign eng_pop = eng_cmd_take & eng_cmd_valid;
  assign walk_count_next = walk_count + {2'd0, push} - {2'd0, walk_pop};
  assign eng_count_next = eng_count + {2'd0, push} - {2'd0, eng_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      write_ptr <= 2'd0;
      walk_ptr <= 2'd0;
      eng_ptr <= 2'd0;
      walk_count <= 3'd0;
      eng_count <= 3'd0;
    end else begin
      ready_q <= cmd_enable && (walk_count_next != 3'(CMD_DEPTH)) && (eng_count_next != 3'(CMD_DEPTH));
      walk_count <= walk_count_next;
      eng_count <= eng_count_next;
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (walk_pop) begin
        walk_ptr <= walk_ptr + 2'd1;
      end
      if (eng_pop) begin
        eng_ptr <= eng_ptr + 2'd1;
      end
    end
  end

  // ENTRIES
  // The free entry at write_ptr is loaded in every cycle with cmd_ready high, whether or not
  // cmd_valid is, so that the late cmd_valid drives only the pointers and not 122 load enables.
  cmd_info_t entry [CMD_DEPTH];

  always_ff @(posedge clk) begin
    if (ready_q) begin
      entry[write_ptr] <= accepted;
    end
  end

  assign walk_cmd = entry[walk_ptr];
  assign eng_cmd = entry[eng_ptr];

endmodule
