// APB3 registers

module apb_registers
(
  input  logic              apb_pclk,
  input  logic              apb_rst_n,
  input  logic              scan_en,

  // APB3 slave
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              irq,

  // Picture configuration to the core (four-phase handshake), held while cfg_req is high
  input  logic              core_rst_n,
  output logic              cfg_req,
  output logic [6:0]        cfg_width_mbs,
  output logic [5:0]        cfg_height_mbs,
  input  logic              cfg_ack,

  // Picture status from the core (four-phase handshake)
  input  logic              status_req,
  output logic              status_ack,
  input  logic              status_picture_done,
  input  logic              status_size_error,
  input  logic              status_syntax_error,
  input  logic              status_reference_error,
  input  logic [12:0]       status_mb_count,
  input  logic [12:0]       status_error_mb
);

  localparam logic [31:0] ID_VALUE = 32'h5256_3430;

  localparam logic [2:0] WORD_ID               = 3'd0;
  localparam logic [2:0] WORD_CONTROL          = 3'd1;
  localparam logic [2:0] WORD_PICTURE_SIZE     = 3'd2;
  localparam logic [2:0] WORD_STATUS           = 3'd3;
  localparam logic [2:0] WORD_INTERRUPT_STATUS = 3'd4;
  localparam logic [2:0] WORD_INTERRUPT_ENABLE = 3'd5;
  localparam logic [2:0] WORD_MB_COUNT         = 3'd6;
  localparam logic [2:0] WORD_SYNTAX_ERROR_MB  = 3'd7;

  // scan_en has no use here: no register group is wide enough for a clock gate
  logic unused_inputs;
  assign unused_inputs = scan_en | apb_pwdata[7] | (|apb_pwdata[31:14]);

  // Synchronizers from the core domain
  logic cfg_ack_synced;
  logic status_req_synced;
  logic core_in_reset;

  synchronizer u_cfg_ack_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_synced)
  );

  synchronizer u_status_req_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (status_req),
    .q     (status_req_synced)
  );

  // The inverted reset is synchronized so that CORE_IN_RESET reads 0 after an APB reset
  /* verilator lint_off SYNCASYNCNET */
  synchronizer u_core_reset_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (~core_rst_n),
    .q     (core_in_reset)
  );
  /* verilator lint_on SYNCASYNCNET */

  // Register state
  logic        busy;
  logic [4:0]  interrupt_status;
  logic [4:0]  interrupt_enable;
  logic [12:0] mb_count;
  logic [12:0] syntax_error_mb;
  logic        core_in_reset_before;
  logic [1:0]  core_sync_filled;

  // Access decode
  logic        setup_phase;
  logic        access_phase;
  logic [2:0]  word;
  logic        mapped;
  logic        read_only;
  logic        locked;
  logic        access_error;
  logic        write_accepted;
  logic [31:0] read_value;

  assign setup_phase    = apb_psel & ~apb_penable;
  assign access_phase   = apb_psel & apb_penable;
  assign word           = apb_paddr[4:2];
  assign mapped         = (apb_paddr[11:5] == 7'd0) & (apb_paddr[1:0] == 2'd0);
  assign read_only      = (word == WORD_ID) | (word == WORD_STATUS) |
                          (word == WORD_MB_COUNT) | (word == WORD_SYNTAX_ERROR_MB);
  assign locked         = busy & ((word == WORD_CONTROL) | (word == WORD_PICTURE_SIZE));
  assign access_error   = ~mapped | (apb_pwrite & (read_only | locked));
  assign write_accepted = access_phase & apb_pwrite & ~apb_pslverr & apb_pready;

  always_comb begin
    read_value = 32'd0;
    if (mapped) begin
      case (word)
        WORD_ID:               read_value = ID_VALUE;
        WORD_PICTURE_SIZE:     read_value = {18'd0, cfg_height_mbs, 1'b0, cfg_width_mbs};
        WORD_STATUS:           read_value = {30'd0, core_in_reset, busy};
        WORD_INTERRUPT_STATUS: read_value = {27'd0, interrupt_status};
        WORD_INTERRUPT_ENABLE: read_value = {27'd0, interrupt_enable};
        WORD_MB_COUNT:         read_value = {19'd0, mb_count};
        WORD_SYNTAX_ERROR_MB:  read_value = {19'd0, syntax_error_mb};
        default:               read_value = 32'd0;
      endcase
    end
  end

  // Bus response, decided in the setup phase so that it is ready in the access phase
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= 1'b1;
      apb_pslverr <= setup_phase & access_error;
      apb_prdata  <= (setup_phase & ~apb_pwrite) ? read_value : 32'd0;
    end
  end

  // Configuration handshake
  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_REQUEST,
    CFG_RELEASE
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic       start_pending;
  logic       start_write;

  assign start_write = write_accepted & (word == WORD_CONTROL) & apb_pwdata[0] & ~core_in_reset;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      cfg_state     <= CFG_IDLE;
      cfg_req       <= 1'b0;
      start_pending <= 1'b0;
    end else if (core_in_reset) begin
      cfg_state     <= CFG_IDLE;
      cfg_req       <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (start_write) begin
        start_pending <= 1'b1;
      end

      case (cfg_state)
        CFG_IDLE: begin
          if (start_pending && !cfg_ack_synced) begin
            cfg_req       <= 1'b1;
            start_pending <= 1'b0;
            cfg_state     <= CFG_REQUEST;
          end
        end
        CFG_REQUEST: begin
          if (cfg_ack_synced) begin
            cfg_req   <= 1'b0;
            cfg_state <= CFG_RELEASE;
          end
        end
        default: begin
          if (!cfg_ack_synced) begin
            cfg_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  // Status handshake
  typedef enum logic [1:0] {
    STATUS_IDLE,
    STATUS_CONFIRM,
    STATUS_ACK
  } status_state_t;

  status_state_t status_state;
  logic [1:0]    confirm_count;
  logic          status_apply;
  logic [3:0]    captured_events;
  logic [12:0]   captured_mb_count;
  logic [12:0]   captured_error_mb;

  assign status_apply = (status_state == STATUS_CONFIRM) & (confirm_count == 2'd2) & ~core_in_reset;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      status_state  <= STATUS_IDLE;
      status_ack    <= 1'b0;
      confirm_count <= 2'd0;
    end else if (core_in_reset) begin
      status_state <= STATUS_IDLE;
      status_ack   <= 1'b0;
    end else begin
      case (status_state)
        STATUS_IDLE: begin
          if (status_req_synced && !status_ack) begin
            confirm_count <= 2'd0;
            status_state  <= STATUS_CONFIRM;
          end
        end

        // Apply the captured status only if the core stays out of reset for three more cycles
        STATUS_CONFIRM: begin
          confirm_count <= confirm_count + 2'd1;
          if (status_apply) begin
            status_ack   <= 1'b1;
            status_state <= STATUS_ACK;
          end
        end

        default: begin
          if (!status_req_synced) begin
            status_ack   <= 1'b0;
            status_state <= STATUS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (status_state == STATUS_IDLE) begin
      captured_events   <= {status_reference_error, status_syntax_error, status_size_error, status_picture_done};
      captured_mb_count <= status_mb_count;
      captured_error_mb <= status_error_mb;
    end
  end

  // Register writes and events
  logic       core_reset_event;
  logic [4:0] set_events;
  logic [4:0] clear_bits;

  // After an APB reset the synchronizer's output is its reset value until it has sampled twice, so it is not
  // taken as the state before an edge until then: a core reset that overlaps the APB reset raises no event
  assign core_reset_event = core_in_reset & ~core_in_reset_before;
  assign set_events       = {core_reset_event, status_apply ? captured_events : 4'd0};
  assign clear_bits       = (write_accepted && word == WORD_INTERRUPT_STATUS) ? apb_pwdata[4:0] : 5'd0;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy                 <= 1'b0;
      interrupt_status     <= 5'd0;
      interrupt_enable     <= 5'd0;
      mb_count             <= 13'd0;
      syntax_error_mb      <= 13'd0;
      cfg_width_mbs        <= 7'd0;
      cfg_height_mbs       <= 6'd0;
      core_in_reset_before <= 1'b1;
      core_sync_filled     <= 2'b00;
      irq                  <= 1'b0;
    end else begin
      core_sync_filled     <= {core_sync_filled[0], 1'b1};
      core_in_reset_before <= core_in_reset | ~core_sync_filled[1];
      irq                  <= |(interrupt_status & interrupt_enable);

      // Events win over a write of 1 in the same cycle
      interrupt_status <= (interrupt_status & ~clear_bits) | set_events;

      if (write_accepted && word == WORD_INTERRUPT_ENABLE) begin
        interrupt_enable <= apb_pwdata[4:0];
      end

      if (write_accepted && word == WORD_PICTURE_SIZE) begin
        cfg_width_mbs  <= apb_pwdata[6:0];
        cfg_height_mbs <= apb_pwdata[13:8];
      end

      if (status_apply) begin
        mb_count        <= captured_mb_count;
        syntax_error_mb <= captured_error_mb;
      end

      if (core_in_reset || status_apply) begin
        busy <= 1'b0;
      end else if (start_write) begin
        busy <= 1'b1;
      end
    end
  end

endmodule
