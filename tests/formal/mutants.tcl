# Surviving mutants and their controls

# Each edit pair replaces text that occurs exactly once in the RTL file
set mutants {
  top29 {
    file rtl/rsc_slice.sv
    module rsc_slice
    change "rtl/rsc_slice.sv:128: u_slice3.s3_flow\[0\] inverted in 's3_flow == due_flow', in the logic of u_slice3.timeout_blocked"
    edits {
      {(s3_valid && s3_flow == due_flow)}
      {(s3_valid && {s3_flow[6:1], !s3_flow[0]} == due_flow)}
    }
  }
  top90 {
    file rtl/rsc_slice.sv
    module rsc_slice
    change "rtl/rsc_slice.sv:128: u_slice3.s4_valid stuck at 0 in 's4_valid && s4_flow == due_flow', in the logic of u_slice3.timeout_blocked"
    edits {
      {(s4_valid && s4_flow == due_flow)}
      {(1'b0 && s4_flow == due_flow)}
    }
  }
  top94 {
    file rtl/rsc_slice_output.sv
    module rsc_slice_output
    change "rtl/rsc_slice_output.sv:263: 'issue && record_first' stuck at 1 as the condition of 'if (issue && record_first) begin', in the logic of u_slice3.u_output.copy_handle"
    edits {
      "      copy_handle <= head_handle;\n"
      ""
      "  // Form the word, carrying the aggregate from word to word\n"
      "  always_ff @(posedge clk) begin\n    copy_handle <= head_handle;\n  end\n\n  // Form the word, carrying the aggregate from word to word\n"
    }
  }
  slice30 {
    file rtl/rsc_slice.sv
    module rsc_slice
    change "rtl/rsc_slice.sv:87: 'wait_count != '0' inverted in 'assign root_enable = ...', in the logic of root_enable"
    edits {
      {|| due_valid || (wait_count != '0);}
      {|| due_valid || (wait_count == '0);}
    }
  }
  slice101 {
    file rtl/rsc_slice_output.sv
    module rsc_slice_output
    change "rtl/rsc_slice_output.sv:263: u_output.issue stuck at 0 in 'issue && record_first', in the logic of u_output.copy_bytes"
    edits {
      "      copy_bytes <= head_bytes;\n"
      ""
      "  // Form the word, carrying the aggregate from word to word\n"
      "  always_ff @(posedge clk) begin\n    if (1'b0 && record_first) begin\n      copy_bytes <= head_bytes;\n    end\n  end\n\n  // Form the word, carrying the aggregate from word to word\n"
    }
  }
}
