// Counts that the thread probes of the virus slice add up together.
package lpm_probe_pkg;

  longint  state_cycles [6];
  longint  state_entries [6];
  int      cycles = 0;
  realtime last_counted = -1.0;
  bit      reported = 1'b0;

  function automatic bit path_in_slice(string path, int slice);
    string name;
    name = $sformatf("u_slice%0d.", slice);
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
