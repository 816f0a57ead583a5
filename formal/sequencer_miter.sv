// Sequencer against its copy with the lost reset

module sequencer_miter
  import rv40_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              apb_rst_n,
  input  logic              cfg_req,
  input  logic [6:0]        cfg_width_mbs,
  input  logic [5:0]        cfg_height_mbs,
  input  logic              status_ack,
  input  logic              syn_done,
  input  mb_record_t        syn_record,
  input  logic              syn_error,
  input  logic              rec_done,
  input  logic              ref_error,
  input  logic              dbk_done,
  input  logic              out_empty
);

  typedef struct packed {
    logic              cfg_ack;
    logic              status_req;
    logic              status_picture_done;
    logic              status_size_error;
    logic              status_syntax_error;
    logic              status_reference_error;
    logic [12:0]       status_mb_count;
    logic [12:0]       status_error_mb;
    logic              picture_start;
    logic              picture_active;
    logic [6:0]        pic_width_mbs;
    logic [5:0]        pic_height_mbs;
    logic              step_start;
    logic              syn_active;
    logic              syn_bank;
    logic              rec_active;
    mb_record_t        rec_record;
    logic              rec_coef_bank;
    logic              rec_mb_buffer;
    logic              dbk_active;
    logic [1:0]        dbk_kind;
    logic [6:0]        dbk_x;
    logic [5:0]        dbk_y;
    logic              dbk_mb_buffer;
    mb_record_t        dbk_record;
    logic              load_records;
  } observed_t;

  wire observed_t reference;
  wire observed_t mutant;

  // Sequencer as written
  mb_sequencer u_reference (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .apb_rst_n              (apb_rst_n),
    .cfg_req                (cfg_req),
    .cfg_width_mbs          (cfg_width_mbs),
    .cfg_height_mbs         (cfg_height_mbs),
    .cfg_ack                (reference.cfg_ack),
    .status_req             (reference.status_req),
    .status_ack             (status_ack),
    .status_picture_done    (reference.status_picture_done),
    .status_size_error      (reference.status_size_error),
    .status_syntax_error    (reference.status_syntax_error),
    .status_reference_error (reference.status_reference_error),
    .status_mb_count        (reference.status_mb_count),
    .status_error_mb        (reference.status_error_mb),
    .picture_start          (reference.picture_start),
    .picture_active         (reference.picture_active),
    .pic_width_mbs          (reference.pic_width_mbs),
    .pic_height_mbs         (reference.pic_height_mbs),
    .step_start             (reference.step_start),
    .syn_active             (reference.syn_active),
    .syn_bank               (reference.syn_bank),
    .syn_done               (syn_done),
    .syn_record             (syn_record),
    .syn_error              (syn_error),
    .rec_active             (reference.rec_active),
    .rec_record             (reference.rec_record),
    .rec_coef_bank          (reference.rec_coef_bank),
    .rec_mb_buffer          (reference.rec_mb_buffer),
    .rec_done               (rec_done),
    .ref_error              (ref_error),
    .dbk_active             (reference.dbk_active),
    .dbk_kind               (reference.dbk_kind),
    .dbk_x                  (reference.dbk_x),
    .dbk_y                  (reference.dbk_y),
    .dbk_mb_buffer          (reference.dbk_mb_buffer),
    .dbk_record             (reference.dbk_record),
    .dbk_done               (dbk_done),
    .out_empty              (out_empty)
  );

  assign reference.load_records = u_reference.load_records;

  // Sequencer whose APB reset synchronizer has lost the reset of its first stage
  mb_sequencer_lost_reset u_mutant (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .apb_rst_n              (apb_rst_n),
    .cfg_req                (cfg_req),
    .cfg_width_mbs          (cfg_width_mbs),
    .cfg_height_mbs         (cfg_height_mbs),
    .cfg_ack                (mutant.cfg_ack),
    .status_req             (mutant.status_req),
    .status_ack             (status_ack),
    .status_picture_done    (mutant.status_picture_done),
    .status_size_error      (mutant.status_size_error),
    .status_syntax_error    (mutant.status_syntax_error),
    .status_reference_error (mutant.status_reference_error),
    .status_mb_count        (mutant.status_mb_count),
    .status_error_mb        (mutant.status_error_mb),
    .picture_start          (mutant.picture_start),
    .picture_active         (mutant.picture_active),
    .pic_width_mbs          (mutant.pic_width_mbs),
    .pic_height_mbs         (mutant.pic_height_mbs),
    .step_start             (mutant.step_start),
    .syn_active             (mutant.syn_active),
    .syn_bank               (mutant.syn_bank),
    .syn_done               (syn_done),
    .syn_record             (syn_record),
    .syn_error              (syn_error),
    .rec_active             (mutant.rec_active),
    .rec_record             (mutant.rec_record),
    .rec_coef_bank          (mutant.rec_coef_bank),
    .rec_mb_buffer          (mutant.rec_mb_buffer),
    .rec_done               (rec_done),
    .ref_error              (ref_error),
    .dbk_active             (mutant.dbk_active),
    .dbk_kind               (mutant.dbk_kind),
    .dbk_x                  (mutant.dbk_x),
    .dbk_y                  (mutant.dbk_y),
    .dbk_mb_buffer          (mutant.dbk_mb_buffer),
    .dbk_record             (mutant.dbk_record),
    .dbk_done               (dbk_done),
    .out_empty              (out_empty)
  );

  assign mutant.load_records = u_mutant.load_records;

  // Registers that the lost reset leaves alike
`define SEQUENCER_STATE(copy) { \
    copy.state, copy.confirm_count, copy.syn_held, copy.rec_held, copy.syn_x, copy.syn_y, copy.rec_x, copy.rec_y, \
    copy.next_x, copy.next_y, copy.syn_mb_number, copy.next_mb_number, copy.step_syntax_error, \
    copy.syntax_error_seen, copy.reference_error_seen, copy.mb_count, copy.error_mb, \
    copy.u_cfg_req_sync.first_stage, copy.cfg_req_synced, copy.u_status_ack_sync.first_stage, copy.status_ack_synced}

  // Registers that the lost reset can change
`define RESET_PATH(copy) {copy.u_apb_reset_sync.first_stage, copy.apb_in_reset, copy.discard}

  // Start both copies from one state, whatever it is
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      same_start: assume (reference == mutant && `SEQUENCER_STATE(u_reference) == `SEQUENCER_STATE(u_mutant) &&
                          `RESET_PATH(u_reference) == `RESET_PATH(u_mutant));
    end
  end

  // Compare the outputs and the record-load enable in every cycle
  always_comb begin
    same_outputs: assert (reference == mutant);
  end

  // Check the rest of the state too, and the discard flag outside IDLE, so that the induction closes
  localparam logic [2:0] IDLE = 3'd0;

  always_comb begin
    same_state: assert (`SEQUENCER_STATE(u_reference) == `SEQUENCER_STATE(u_mutant));
    if (u_reference.state != IDLE) begin
      same_discard: assert (u_reference.discard == u_mutant.discard);
    end
  end

`undef SEQUENCER_STATE
`undef RESET_PATH

endmodule
