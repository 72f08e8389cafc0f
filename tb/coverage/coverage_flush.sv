// Line count dump at the end of a testbench run.
module coverage_flush;

  import "DPI-C" function void coverage_flush_write();

  // The C++ testbench never writes the coverage file itself. It does call
  // final() on the model, so the counts are written from here.
  final coverage_flush_write();

endmodule

bind vpu_top coverage_flush coverage_writer ();
