// fakeram_256x64 with planted stuck bits

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  logic [63:0] stuck_one [0:255];
  logic [63:0] stuck_zero [0:255];
  int camera = -1;
  int bank = -1;

  // Find the partition and bank from the instance path, as u_camK and g_bank[B]
  function automatic int digit_after(string path, string key);
    for (int index = 0; index + key.len() < path.len(); index++) begin
      if (path.substr(index, index + key.len() - 1) == key) begin
        for (int scan = index + key.len(); scan < path.len() && scan < index + key.len() + 3; scan++) begin
          if (path[scan] >= "0" && path[scan] <= "9") return path[scan] - "0";
        end
      end
    end
    return -1;
  endfunction

  // Read the planted faults: camera, bank, address (hex), bit, stuck value
  initial begin
    string path;
    string file_name;
    string line;
    int file;
    int fault_camera;
    int fault_bank;
    int fault_address;
    int fault_bit;
    int fault_value;
    int planted;

    path = $sformatf("%m");
    camera = digit_after(path, "u_cam");
    bank = digit_after(path, "g_bank");
    for (int address = 0; address < 256; address++) begin
      mem[address] = {$urandom, $urandom};
      stuck_one[address] = '0;
      stuck_zero[address] = '0;
    end
    rd_out = {$urandom, $urandom};

    if (camera < 0 || camera > 7 || bank < 0 || bank > 7) begin
      $display("ERROR: SRAM model %s names no partition and bank", path);
    end

    planted = 0;
    if ($value$plusargs("faults=%s", file_name)) begin
      file = $fopen(file_name, "r");
      if (file == 0) begin
        $display("ERROR: cannot open fault list %s", file_name);
      end else begin
        while ($fgets(line, file) > 0) begin
          if ($sscanf(line, "%d %d %h %d %d", fault_camera, fault_bank, fault_address, fault_bit, fault_value) == 5
              && fault_camera == camera && fault_bank == bank) begin
            if (fault_value != 0) stuck_one[fault_address][fault_bit] = 1'b1;
            else stuck_zero[fault_address][fault_bit] = 1'b1;
            planted++;
          end
        end
        $fclose(file);
      end
    end
    $display("sram: u_cam%0d bank %0d, %0d stuck bits", camera, bank, planted);
  end

  // Read and write. As in the bench model, the read data of a write or idle cycle is scrambled.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {$urandom, $urandom};
    end else if (ce_in) begin
      rd_out <= (mem[addr_in] & ~stuck_zero[addr_in]) | stuck_one[addr_in];
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
