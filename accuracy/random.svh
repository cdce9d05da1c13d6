// Random numbers of the accuracy measurements

  // splitmix64
  function automatic longint unsigned next_random();
    longint unsigned z;
    random_state = random_state + 64'h9E3779B97F4A7C15;
    z = random_state;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // uniform in [0, 1)
  function automatic real uniform();
    return real'(next_random() >> 11) / 9007199254740992.0;
  endfunction
