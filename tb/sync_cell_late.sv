module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic             late = 1'b0;
  logic [WIDTH-1:0] data_before;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  string            path;
  string            name;
  int               start;

  // +late_sync=NAME picks the instances whose path ends in NAME at a dot
  // the names are declared here, since a block of its own would add its scope to %m in some simulators
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("late_sync=%s", name) && name.len() > 0 && name.len() <= path.len()) begin
      start = path.len() - name.len();
      if (path.substr(start, path.len() - 1) == name && (start == 0 || path[start - 1] == "."))
        late = 1'b1;
    end
    if (late) $display("LATE SYNC %s: every change passes in 3 edges", path);
  end

  // a first register that resolves late takes the value of the edge before
  always_ff @(posedge clk) begin
    data_before <= data_in;
    stage1 <= late ? data_before : data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
