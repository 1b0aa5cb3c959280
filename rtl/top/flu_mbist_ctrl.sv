// MBIST controller. A run first stops the stations and lets them empty, then
// holds the partitions until every one reports idle, and only then puts the
// collars in test and sends one March C- command a cycle to every macro at
// once. Afterwards it starts the table initialization and releases the hold
// when that is over. The first failing macro and address are kept.
module flu_mbist_ctrl
  import flu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 start,

  // stations and partitions
  output logic                 station_hold,
  input  logic                 station_idle,
  output logic                 bist_hold,
  input  logic [PIPES:0]       bist_idle,
  output logic                 bist_en,
  output logic [1:0]           bist_op,
  output logic [7:0]           bist_addr,
  output logic                 bist_data,
  output logic                 bist_init,
  input  logic [PIPES:0]       bist_fail,
  input  logic [PIPES:0][2:0]  bist_fail_macro,
  input  logic [PIPES:0][7:0]  bist_fail_addr,

  // tables cleared after a reset or a run
  output logic                 tables_ready,

  // status
  output logic                 running,
  output logic                 done,
  output logic                 failed,
  output logic [MACRO_W-1:0]   fail_macro,
  output logic [7:0]           fail_addr,
  output logic [15:0]          cycles
);

  // The partitions clear their tables in 256 cycles after the initialization
  // starts. We allow 288 to cover their input registers and the table bus.
  localparam int INIT_CYCLES = 288;

  // fixed waits, long enough for a signal to reach the partitions and for
  // their answer to come back through the registers on both sides
  localparam int SETTLE_CYCLES = 8;
  localparam int DRAIN_CYCLES  = 16;

  typedef enum logic [2:0] {
    IDLE,
    STOP_STATIONS,
    STOP_PARTITIONS,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    INIT
  } state_t;

  state_t      state;
  logic [4:0]  wait_count;
  logic        wait_over;
  logic [2:0]  element;
  logic [7:0]  row;
  logic        second_op;
  logic        two_ops;
  logic        read_now;
  logic        last_command;
  logic        partitions_idle;
  logic [2:0]  idle_cycles;
  logic        idle_long;
  logic        init_over;
  logic [8:0]  init_count;
  logic        init_start;
  logic        capture;
  logic        any_fail;
  logic [MACRO_W-1:0] first_macro;
  logic [7:0]  first_addr;
  logic        run_active;
  logic        clk_run;

  assign wait_over       = wait_count == '0;
  assign partitions_idle = &bist_idle;
  assign idle_long       = idle_cycles == 3'd4;
  assign init_over       = tables_ready && idle_long;

  // March C- elements: 0 w0, 1 r0 w1, 2 r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  assign two_ops      = element != 3'd0 && element != 3'd5;
  assign read_now     = element == 3'd5 || (two_ops && !second_op);
  assign last_command = element == 3'd5 && row == 8'd255;

  // In IDLE with the tables ready and no wait left, nothing on this clock
  // moves, so a start or a reset opens the gate. The background registers
  // follow element and row a cycle late, which falls in DRAIN after a run
  // and in the table initialization after a reset.
  assign run_active = !rst_n || start || state != IDLE || !tables_ready || !wait_over;

  flu_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (run_active),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  // sequence
  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      state        <= IDLE;
      wait_count   <= '0;
      element      <= '0;
      row          <= '0;
      second_op    <= 1'b0;
      station_hold <= 1'b0;
      bist_hold    <= 1'b0;
      bist_en      <= 1'b0;
      bist_op      <= BIST_NOP;
      bist_init    <= 1'b0;
    end else begin
      bist_op   <= BIST_NOP;
      bist_init <= 1'b0;
      if (!wait_over)
        wait_count <= wait_count - 5'd1;

      case (state)
        IDLE: begin
          if (start) begin
            state        <= STOP_STATIONS;
            station_hold <= 1'b1;
            wait_count   <= 5'(SETTLE_CYCLES);
          end
        end

        STOP_STATIONS: begin
          if (wait_over && station_idle) begin
            state      <= STOP_PARTITIONS;
            bist_hold  <= 1'b1;
            wait_count <= 5'(SETTLE_CYCLES);
          end
        end

        STOP_PARTITIONS: begin
          if (wait_over && idle_long && tables_ready) begin
            state      <= ENABLE;
            bist_en    <= 1'b1;
            wait_count <= 5'(SETTLE_CYCLES);
          end
        end

        ENABLE: begin
          if (wait_over) begin
            state     <= MARCH;
            element   <= '0;
            row       <= '0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          bist_op <= read_now ? BIST_READ : BIST_WRITE;
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            row       <= row + 8'd1;
            if (row == 8'd255)
              element <= element + 3'd1;
          end
          if (last_command) begin
            state      <= DRAIN;
            wait_count <= 5'(DRAIN_CYCLES);
          end
        end

        DRAIN: begin
          if (wait_over) begin
            state      <= DISABLE;
            bist_en    <= 1'b0;
            wait_count <= 5'(SETTLE_CYCLES);
          end
        end

        DISABLE: begin
          if (wait_over) begin
            state     <= INIT;
            bist_init <= 1'b1;
          end
        end

        INIT: begin
          if (init_over) begin
            state        <= IDLE;
            station_hold <= 1'b0;
            bist_hold    <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // every partition idle for 4 cycles in a row, counted afresh after each
  // change of the hold or the start of the initialization
  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_cycles <= '0;
    else if (!partitions_idle || (state == IDLE && start) || (state == STOP_STATIONS) || bist_init)
      idle_cycles <= '0;
    else if (!idle_long)
      idle_cycles <= idle_cycles + 3'd1;
  end

  // address and data background, ignored with NOP
  always_ff @(posedge clk_run) begin
    bist_addr <= (element == 3'd3 || element == 3'd4) ? ~row : row;
    bist_data <= read_now ? !element[0] : element[0];
  end

  // table initialization after reset and after a run
  assign init_start = state == DISABLE && wait_over;

  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      init_count   <= '0;
      tables_ready <= 1'b0;
    end else if (init_start) begin
      init_count   <= '0;
      tables_ready <= 1'b0;
    end else if (!tables_ready) begin
      init_count   <= init_count + 9'd1;
      tables_ready <= init_count == 9'(INIT_CYCLES - 1);
    end
  end

  // first failure, lowest macro number first
  always_comb begin
    any_fail    = 1'b0;
    first_macro = '0;
    first_addr  = '0;
    for (int p = PIPES; p >= 0; p--) begin
      if (bist_fail[p]) begin
        any_fail    = 1'b1;
        first_macro = MACRO_W'(p * PIPE_MACROS) + MACRO_W'(bist_fail_macro[p]);
        first_addr  = bist_fail_addr[p];
      end
    end
  end

  assign capture = state == ENABLE || state == MARCH || state == DRAIN;

  // status
  always_ff @(posedge clk_run) begin
    if (!rst_n) begin
      running    <= 1'b0;
      done       <= 1'b0;
      failed     <= 1'b0;
      fail_macro <= '0;
      fail_addr  <= '0;
      cycles     <= '0;
    end else begin
      if (state == IDLE && start) begin
        running    <= 1'b1;
        done       <= 1'b0;
        failed     <= 1'b0;
        fail_macro <= '0;
        fail_addr  <= '0;
        cycles     <= '0;
      end

      if (state != IDLE && cycles != 16'hFFFF)
        cycles <= cycles + 16'd1;

      if (state == INIT && init_over) begin
        running <= 1'b0;
        done    <= 1'b1;
      end

      if (capture && any_fail && !failed) begin
        failed     <= 1'b1;
        fail_macro <= first_macro;
        fail_addr  <= first_addr;
      end
    end
  end

endmodule
