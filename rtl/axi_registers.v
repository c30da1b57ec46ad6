// AXI4-Lite control and status registers in the host clock domain.
module axi_registers #(
    parameter PAIRS = 2,
    parameter REVISION = 8'h11   // major [7:4], minor [3:0]
) (
    input             axi_aclk,
    input             axi_aresetn,

    // AXI4-LITE
    input             s_axi_awvalid,
    output            s_axi_awready,
    input      [11:0] s_axi_awaddr,
    input             s_axi_wvalid,
    output            s_axi_wready,
    input      [31:0] s_axi_wdata,
    input      [3:0]  s_axi_wstrb,
    output            s_axi_bvalid,
    input             s_axi_bready,
    output reg [1:0]  s_axi_bresp,
    input             s_axi_arvalid,
    output            s_axi_arready,
    input      [11:0] s_axi_araddr,
    output            s_axi_rvalid,
    input             s_axi_rready,
    output reg [31:0] s_axi_rdata,
    output     [1:0]  s_axi_rresp,

    // CORE
    // Core registers read here are launched one core period before the capturing host edge.
    input             core_in_reset,
    input      [1:0]  in_flight,
    input      [1:0]  queued,
    input             entropy_active,
    input             reconstruction_active,
    input      [31:0] retired,
    input      [15:0] max_interval,
    output reg        control_enable,
    output reg        control_clear
);

    localparam OKAY = 2'b00;
    localparam SLVERR = 2'b10;
    localparam DECERR = 2'b11;

    localparam ID = 12'h000;
    localparam CONTROL = 12'h004;
    localparam STATUS = 12'h008;
    localparam SCRATCH = 12'h00c;
    localparam RETIRED = 12'h010;
    localparam MAX_INTERVAL = 12'h014;
    localparam PARAMS = 12'h018;
    localparam REVISION_ADDRESS = 12'h01c;

    // RESET
    reg run;

    always @(posedge axi_aclk)
        run <= axi_aresetn;

    wire reset = !run;

    // WRITE CHANNELS
    reg        address_held;
    reg        data_held;
    reg        response_held;
    reg        address_open;
    reg        data_open;
    reg [11:0] write_address;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    reg [31:0] scratch;

    assign s_axi_awready = address_open && run;
    assign s_axi_wready = data_open && run;
    assign s_axi_bvalid = response_held && run;

    wire address_take = s_axi_awvalid && s_axi_awready;
    wire data_take = s_axi_wvalid && s_axi_wready;
    wire response_take = s_axi_bvalid && s_axi_bready;
    wire write_now = address_held && data_held;

    wire address_held_next = (address_held && !write_now) || address_take;
    wire data_held_next = (data_held && !write_now) || data_take;
    wire response_held_next = (response_held && !response_take) || write_now;

    always @(posedge axi_aclk) begin
        if (reset) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            response_held <= 1'b0;
            address_open <= 1'b0;
            data_open <= 1'b0;
        end else begin
            address_held <= address_held_next;
            data_held <= data_held_next;
            response_held <= response_held_next;
            address_open <= !address_held_next && !response_held_next;
            data_open <= !data_held_next && !response_held_next;
        end
    end

    always @(posedge axi_aclk) begin
        if (address_take)
            write_address <= s_axi_awaddr;
        if (data_take) begin
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    // WRITE
    wire write_control = write_now && write_address == CONTROL && write_strobe[0];
    wire write_scratch = write_now && write_address == SCRATCH;
    wire read_only = write_address == ID || write_address == STATUS || write_address == RETIRED || write_address == MAX_INTERVAL || write_address == PARAMS || write_address == REVISION_ADDRESS;
    wire writable = write_address == CONTROL || write_address == SCRATCH;

    always @(posedge axi_aclk) begin
        if (reset) begin
            control_enable <= 1'b0;
            control_clear <= 1'b0;
            scratch <= 32'd0;
        end else begin
            control_clear <= write_control && write_data[1];
            if (write_control)
                control_enable <= write_data[0];
            if (write_scratch) begin
                if (write_strobe[0])
                    scratch[7:0] <= write_data[7:0];
                if (write_strobe[1])
                    scratch[15:8] <= write_data[15:8];
                if (write_strobe[2])
                    scratch[23:16] <= write_data[23:16];
                if (write_strobe[3])
                    scratch[31:24] <= write_data[31:24];
            end
        end
    end

    always @(posedge axi_aclk) begin
        if (reset)
            s_axi_bresp <= OKAY;
        else if (write_now)
            s_axi_bresp <= writable ? OKAY : read_only ? SLVERR : DECERR;
    end

    // READ CHANNELS
    reg        read_held;
    reg        read_data_held;
    reg        read_open;
    reg [11:0] read_address;

    assign s_axi_arready = read_open && run;
    assign s_axi_rvalid = read_data_held && run;

    wire read_take = s_axi_arvalid && s_axi_arready;
    wire read_data_take = s_axi_rvalid && s_axi_rready;
    wire read_held_next = read_take;
    wire read_data_held_next = (read_data_held && !read_data_take) || read_held;

    always @(posedge axi_aclk) begin
        if (reset) begin
            read_held <= 1'b0;
            read_data_held <= 1'b0;
            read_open <= 1'b0;
        end else begin
            read_held <= read_held_next;
            read_data_held <= read_data_held_next;
            read_open <= !read_held_next && !read_data_held_next;
        end
    end

    always @(posedge axi_aclk) begin
        if (read_take)
            read_address <= s_axi_araddr;
    end

    // METAL REVISION
    wire [7:0] revision;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : revision_bits
            revision_bit #(
                .VALUE(REVISION[bit_index])
            ) u_bit (
                .value(revision[bit_index])
            );
        end
    endgenerate

    // READ DATA
    wire [7:0] status = {core_in_reset, in_flight == 2'd0 && queued == 2'd0, reconstruction_active, entropy_active, queued, in_flight};
    localparam integer PAIR_COUNT = PAIRS;

    // A read answers OKAY or DECERR, so one flop drives both response bits.
    reg read_error;

    assign s_axi_rresp = {read_error, read_error};

    wire read_known = read_address == ID || read_address == CONTROL || read_address == STATUS || read_address == SCRATCH || read_address == RETIRED || read_address == MAX_INTERVAL || read_address == PARAMS || read_address == REVISION_ADDRESS;

    // The response bits have a reset, so they are known before the first read.
    always @(posedge axi_aclk) begin
        if (reset)
            read_error <= 1'b0;
        else if (read_held)
            read_error <= !read_known;
    end

    always @(posedge axi_aclk) begin
        if (read_held) begin
            case (read_address)
                ID: s_axi_rdata <= 32'h4d424146;
                CONTROL: s_axi_rdata <= {31'd0, control_enable};
                STATUS: s_axi_rdata <= {24'd0, status};
                SCRATCH: s_axi_rdata <= scratch;
                RETIRED: s_axi_rdata <= retired;
                MAX_INTERVAL: s_axi_rdata <= {16'd0, max_interval};
                PARAMS: s_axi_rdata <= {16'd0, 8'd128, 6'd0, PAIR_COUNT[1:0]};
                REVISION_ADDRESS: s_axi_rdata <= {24'd0, revision};
                default: s_axi_rdata <= 32'd0;
            endcase
        end
    end

endmodule
