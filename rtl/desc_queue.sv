// Descriptor queues of the data and metadata lists, two descriptors a macro word.
module desc_queue
  import pembroke_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // DESCRIPTOR PORT
  input  logic         desc_valid,
  output logic         desc_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0] desc_data,                // the identifier byte is not checked
  // verilator lint_on UNUSEDSIGNAL
  input  logic         desc_meta,
  input  logic         desc_last,

  // DATA LIST HEAD
  output logic         data_desc_valid,
  output desc_t        data_desc,
  input  logic         data_desc_take,

  // METADATA LIST HEAD
  output logic         meta_desc_valid,
  output desc_t        meta_desc,
  input  logic         meta_desc_take
);

  localparam int DESC_W = 121;                   // width of desc_t
  localparam int HEAD_NUM = 4;                   // head registers per list

  typedef struct packed {
    logic [255-2*DESC_W:0] pad;
    desc_t second;
    desc_t first;
  } word_t;

  // PORT REGISTER
  logic       port_valid;
  logic       port_meta;
  desc_t      port_desc;
  logic       port_accept;
  logic       port_gclk;
  logic       ready_q;
  logic [7:0] count [2];                         // descriptors held per list, port register included
  logic [1:0] pop;

  assign desc_ready = ready_q && rst_n;
  assign port_accept = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_accept;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_accept || !rst_n),
    .test_enable (scan_en),
    .gclk        (port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    port_meta <= desc_meta;
    port_desc.last <= desc_last;
    port_desc.key <= desc_data[119:88];
    port_desc.len <= desc_data[87:64];
    port_desc.addr <= desc_data[63:0];
  end

  // ROOM
  logic [7:0] count_next [2];

  always_comb begin
    for (int list = 0; list < 2; list++) begin
      count_next[list] = count[list];
      if (port_accept && desc_meta == list[0]) begin
        count_next[list] = count_next[list] + 8'd1;
      end
      if (pop[list]) begin
        count_next[list] = count_next[list] - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count[0] <= '0;
      count[1] <= '0;
      ready_q <= 1'b0;
    end else begin
      count[0] <= count_next[0];
      count[1] <= count_next[1];
      ready_q <= count_next[0] < 8'(DESC_DEPTH) && count_next[1] < 8'(DESC_DEPTH);
    end
  end

  // LISTS
  logic  head_valid [2];
  desc_t head [2];
  logic  take [2];

  assign take[0] = data_desc_take;
  assign take[1] = meta_desc_take;

  for (genvar list = 0; list < 2; list++) begin : g_list
    logic arrive;

    assign arrive = port_valid && port_meta == list[0];

    // HEAD REGISTERS
    desc_t      entry [HEAD_NUM];
    logic [2:0] entry_count;
    logic [2:0] kept;
    logic [1:0] push_count;
    desc_t      push_first;
    desc_t      push_second;

    assign pop[list] = take[list] && entry_count != '0;
    assign kept = entry_count - 3'(pop[list]);

    // MACRO STATE
    logic [5:0] write_ptr;
    logic [5:0] read_ptr;
    logic [6:0] words;                           // words written or about to be, not yet read
    logic       words_none;
    logic [6:0] words_next;
    logic       mem_en;
    logic       mem_write;
    logic [5:0] mem_addr;
    logic       mem_read_q;
    logic       data_back;                       // read data of the macro is valid
    // verilator lint_off UNUSEDSIGNAL
    word_t      mem_rd_word;                     // the pad bits are written as zero and never read
    // verilator lint_on UNUSEDSIGNAL
    logic [255:0] mem_rd_data;

    assign mem_rd_word = word_t'(mem_rd_data);

    // PAIR REGISTERS
    // The first descriptor of a pair waits in first_desc until its partner comes, so a macro word is always written whole.
    desc_t first_desc;
    desc_t second_desc;
    logic  first_valid;
    logic  first_load;
    logic  second_load;
    logic  first_gclk;
    logic  second_gclk;

    // ROUTING
    // With nothing in the macro the lists bypass it, and a waiting first descriptor moves to the heads as soon as there is room.
    logic       direct;
    logic [2:0] room;
    logic       write_go;
    logic       read_go;
    logic       push_first_desc;
    logic       push_port;

    assign direct = words_none && !mem_read_q && !data_back;
    assign room = 3'(HEAD_NUM) - entry_count;

    always_comb begin
      write_go = 1'b0;
      first_load = 1'b0;
      second_load = 1'b0;
      push_first_desc = 1'b0;
      push_port = 1'b0;
      if (direct) begin
        if (first_valid) begin
          if (room != '0) begin
            push_first_desc = 1'b1;
            if (arrive) begin
              if (room >= 3'd2) begin
                push_port = 1'b1;
              end else begin
                first_load = 1'b1;
              end
            end
          end else if (arrive) begin
            second_load = 1'b1;
            write_go = 1'b1;
          end
        end else if (arrive) begin
          if (room != '0) begin
            push_port = 1'b1;
          end else begin
            first_load = 1'b1;
          end
        end
      end else if (arrive) begin
        if (first_valid) begin
          second_load = 1'b1;
          write_go = 1'b1;
        end else begin
          first_load = 1'b1;
        end
      end
    end

    // A read is started only when the heads will have room for both of its descriptors.
    logic [3:0] promised;

    assign promised = 4'(entry_count) + {2'b00, mem_read_q, 1'b0} + {2'b00, data_back, 1'b0};
    assign read_go = !words_none && !write_go && promised <= 4'(HEAD_NUM - 2);

    always_comb begin
      push_count = '0;
      push_first = port_desc;
      push_second = port_desc;
      if (data_back) begin
        push_count = 2'd2;
        push_first = mem_rd_word.first;
        push_second = mem_rd_word.second;
      end else if (push_first_desc) begin
        push_count = push_port ? 2'd2 : 2'd1;
        push_first = first_desc;
        push_second = port_desc;
      end else if (push_port) begin
        push_count = 2'd1;
        push_first = port_desc;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_valid <= 1'b0;
      end else if (first_load) begin
        first_valid <= 1'b1;
      end else if (push_first_desc || write_go) begin
        first_valid <= 1'b0;
      end
    end

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load || !rst_n),
      .test_enable (scan_en),
      .gclk        (first_gclk)
    );

    clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_load || !rst_n),
      .test_enable (scan_en),
      .gclk        (second_gclk)
    );

    always_ff @(posedge first_gclk) begin
      first_desc <= port_desc;
    end

    always_ff @(posedge second_gclk) begin
      second_desc <= port_desc;
    end

    // MACRO ACCESS
    assign words_next = words + 7'(write_go) - 7'(read_go);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        words <= '0;
        words_none <= 1'b1;
        mem_en <= 1'b0;
        mem_write <= 1'b0;
        mem_read_q <= 1'b0;
        data_back <= 1'b0;
      end else begin
        mem_en <= write_go || read_go;
        mem_write <= write_go;
        mem_read_q <= read_go;
        data_back <= mem_read_q;
        if (write_go) begin
          write_ptr <= write_ptr + 6'd1;
        end
        if (read_go) begin
          read_ptr <= read_ptr + 6'd1;
        end
        words <= words_next;
        words_none <= words_next == '0;
      end
    end

    always_ff @(posedge clk) begin
      mem_addr <= write_go ? write_ptr : read_ptr;
    end

    sram_1p_64x256 u_sram (
      .clk     (clk),
      .en      (mem_en),
      .wr_en   (mem_write),
      .addr    (mem_addr),
      .wr_data ({{(256 - 2 * DESC_W){1'b0}}, second_desc, first_desc}),
      .rd_data (mem_rd_data)
    );

    // HEAD SHIFT
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_count <= '0;
      end else begin
        entry_count <= kept + 3'(push_count);
      end
    end

    for (genvar slot = 0; slot < HEAD_NUM; slot++) begin : g_slot
      logic  shift;
      logic  fill_first;
      logic  fill_second;
      logic  gclk;
      desc_t value;

      assign shift = pop[list] && 3'(slot) < kept;
      assign fill_first = push_count != '0 && 3'(slot) == kept;
      assign fill_second = push_count == 2'd2 && 3'(slot) == kept + 3'd1;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (shift || fill_first || fill_second || !rst_n),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      if (slot < HEAD_NUM - 1) begin : g_inner
        always_ff @(posedge gclk) begin
          if (shift) begin
            value <= entry[slot + 1];
          end else if (fill_first) begin
            value <= push_first;
          end else begin
            value <= push_second;
          end
        end
      end else begin : g_last
        always_ff @(posedge gclk) begin
          if (fill_first) begin
            value <= push_first;
          end else begin
            value <= push_second;
          end
        end
      end

      assign entry[slot] = value;
    end

    assign head_valid[list] = entry_count != '0;
    assign head[list] = entry[0];
  end

  assign data_desc_valid = head_valid[0];
  assign data_desc = head[0];
  assign meta_desc_valid = head_valid[1];
  assign meta_desc = head[1];

endmodule
