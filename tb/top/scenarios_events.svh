  task automatic dispatch_events(input string name, inout bit found);
    found = 1;
    case (name)
      default: found = 0;
    endcase
  endtask
