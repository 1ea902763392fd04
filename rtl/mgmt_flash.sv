// ============================================================================
// mgmt_flash.sv  SPI NOR flash master, mode 0
// ============================================================================

module mgmt_flash #(
    parameter int HALF_PERIOD = 4
) (
    input  logic        mac_clk,
    input  logic        mac_reset,

    input  logic        start,
    input  logic [7:0]  opcode,
    input  logic        send_opcode,
    input  logic        send_address,
    input  logic        write,
    input  logic        hold_select,
    input  logic [2:0]  length,
    input  logic [23:0] address,
    input  logic [31:0] write_data,
    output logic        busy,
    output logic [31:0] read_data,

    output logic        sck,
    output logic        cs_n,
    output logic        mosi,
    input  logic        miso
);

    localparam int PHASE_BITS = $clog2(2 * HALF_PERIOD);

    // ---- Pad input -----------------------------------------------------------------
    logic miso_registered;

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) miso_registered <= 1'b1;
        else           miso_registered <= miso;
    end

    // ---- Transfer ----------------------------------------------------------------
    logic [63:0]           shift_out;
    logic [6:0]            bits_left;
    logic [6:0]            data_bits;
    logic [PHASE_BITS-1:0] phase;
    logic                  reading;
    logic                  holding;

    logic [63:0]           loaded;
    logic [31:0]           data_aligned;
    logic [6:0]            total_bits;
    logic [2:0]            bytes;

    assign bytes        = length > 3'd4 ? 3'd4 : length;
    assign data_aligned = write_data << (8 * (3'd4 - bytes));
    assign total_bits   = 7'(send_opcode ? 8 : 0) + 7'(send_address ? 24 : 0) + 7'({bytes, 3'b000});

    always_comb begin
        loaded = send_address ? {opcode, address, data_aligned} : {opcode, data_aligned, 24'h0};
        if (!send_opcode)
            loaded = loaded << 8;
    end

    // ---- Prepared command ----------------------------------------------------------
    // The shift word and the bit counts are registered from the command fields
    // every cycle, and the start is delayed to match, so the wide load of the
    // transfer starts from flops.
    logic [63:0] prepared_word;
    logic [6:0]  prepared_bits;
    logic [6:0]  prepared_data_bits;
    logic        launch;

    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            prepared_word      <= '0;
            prepared_bits      <= '0;
            prepared_data_bits <= '0;
            launch             <= 1'b0;
        end else begin
            prepared_word      <= loaded;
            prepared_bits      <= total_bits;
            prepared_data_bits <= 7'({bytes, 3'b000});
            launch             <= start;
        end
    end

    // MOSI changes half a period before SCK rises, and MISO is taken at the
    // end of the high half, which leaves the flash most of a period after the
    // falling edge that launched it.
    always_ff @(posedge mac_clk or posedge mac_reset) begin
        if (mac_reset) begin
            busy      <= 1'b0;
            shift_out <= '0;
            bits_left <= '0;
            data_bits <= '0;
            phase     <= '0;
            reading   <= 1'b0;
            holding   <= 1'b0;
            read_data <= '0;
            sck       <= 1'b0;
            cs_n      <= 1'b1;
            mosi      <= 1'b0;
        end else if (!busy) begin
            sck <= 1'b0;
            if (launch) begin
                busy      <= prepared_bits != '0;
                cs_n      <= prepared_bits == '0 && !hold_select;
                shift_out <= prepared_word;
                bits_left <= prepared_bits;
                data_bits <= prepared_data_bits;
                reading   <= !write;
                holding   <= hold_select;
                phase     <= '0;
                if (!write)
                    read_data <= '0;
            end
        end else begin
            phase <= phase == PHASE_BITS'(2 * HALF_PERIOD - 1) ? '0 : phase + 1'b1;

            if (phase == '0) begin
                mosi      <= shift_out[63];
                shift_out <= shift_out << 1;
            end

            if (phase == PHASE_BITS'(HALF_PERIOD))
                sck <= 1'b1;

            if (phase == PHASE_BITS'(2 * HALF_PERIOD - 1)) begin
                sck       <= 1'b0;
                bits_left <= bits_left - 7'd1;
                if (reading && bits_left <= data_bits)
                    read_data <= {read_data[30:0], miso_registered};
                if (bits_left == 7'd1) begin
                    busy <= 1'b0;
                    cs_n <= !holding;
                end
            end
        end
    end

endmodule
