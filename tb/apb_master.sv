module apb_master (
  input  logic        clk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import tcon_model_pkg::*;

  int timeout_cycles;
  longint accesses;
  int hangs;
  apb_job jobs[$];
  event finished;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    timeout_cycles = 2000;
    accesses = 0;
    hangs = 0;
  end

  function automatic void submit(apb_job job);
    job.done = 1'b0;
    jobs.push_back(job);
  endfunction

  // transfers in order, one at a time; inputs change on the falling edge, where the outputs are also read,
  // since nothing moves between that edge and the next rising one
  initial begin
    apb_job job;
    forever begin
      @(negedge clk);
      #0.2;
      if (jobs.size() > 0) begin
        job = jobs.pop_front();
        psel = 1'b1;
        penable = 1'b0;
        pwrite = job.write;
        paddr = job.address;
        pwdata = job.write ? job.data : 32'd0;
        pstrb = job.write ? job.strobe : 4'd0;
        @(negedge clk);
        #0.2;
        penable = 1'b1;
        #0.1;
        job.waited = 0;
        job.hung = 1'b0;
        while (pready !== 1'b1) begin
          job.waited++;
          if (job.waited >= timeout_cycles) begin
            job.hung = 1'b1;
            hangs++;
            break;
          end
          @(negedge clk);
          #0.1;
        end
        job.read_data = prdata;
        job.error = pslverr === 1'b1 || job.hung;
        accesses++;
        @(posedge clk);
        #0.1;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        job.done = 1'b1;
        -> finished;
      end
    end
  end

endmodule
