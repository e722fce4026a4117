// Byte rotator of a read beat and its lane mask, in two pipeline stages.
module rotator (
  input  logic         clk,
  input  logic [255:0] data_in,
  input  logic [31:0]  mask_in,
  input  logic [4:0]   amount,                   // lane j moves to lane (j + amount) mod 32
  output logic [255:0] data_out,                 // one cycle after the inputs
  output logic [31:0]  mask_out
);

  // STAGE 1 BYTE STEPS
  logic [255:0] byte_data;
  logic [31:0]  byte_mask;

  always_comb begin
    case (amount[1:0])
      2'd0: begin
        byte_data = data_in;
        byte_mask = mask_in;
      end
      2'd1: begin
        byte_data = {data_in[247:0], data_in[255:248]};
        byte_mask = {mask_in[30:0], mask_in[31]};
      end
      2'd2: begin
        byte_data = {data_in[239:0], data_in[255:240]};
        byte_mask = {mask_in[29:0], mask_in[31:30]};
      end
      default: begin
        byte_data = {data_in[231:0], data_in[255:232]};
        byte_mask = {mask_in[28:0], mask_in[31:29]};
      end
    endcase
  end

  // STAGE REGISTER
  logic [255:0] stage_data;
  logic [31:0]  stage_mask;
  logic [2:0]   stage_amount;

  always_ff @(posedge clk) begin
    stage_data <= byte_data;
    stage_mask <= byte_mask;
    stage_amount <= amount[4:2];
  end

  // STAGE 2 WORD STEPS
  always_comb begin
    case (stage_amount)
      3'd0: begin
        data_out = stage_data;
        mask_out = stage_mask;
      end
      3'd1: begin
        data_out = {stage_data[223:0], stage_data[255:224]};
        mask_out = {stage_mask[27:0], stage_mask[31:28]};
      end
      3'd2: begin
        data_out = {stage_data[191:0], stage_data[255:192]};
        mask_out = {stage_mask[23:0], stage_mask[31:24]};
      end
      3'd3: begin
        data_out = {stage_data[159:0], stage_data[255:160]};
        mask_out = {stage_mask[19:0], stage_mask[31:20]};
      end
      3'd4: begin
        data_out = {stage_data[127:0], stage_data[255:128]};
        mask_out = {stage_mask[15:0], stage_mask[31:16]};
      end
      3'd5: begin
        data_out = {stage_data[95:0], stage_data[255:96]};
        mask_out = {stage_mask[11:0], stage_mask[31:12]};
      end
      3'd6: begin
        data_out = {stage_data[63:0], stage_data[255:64]};
        mask_out = {stage_mask[7:0], stage_mask[31:8]};
      end
      default: begin
        data_out = {stage_data[31:0], stage_data[255:32]};
        mask_out = {stage_mask[3:0], stage_mask[31:4]};
      end
    endcase
  end

endmodule
