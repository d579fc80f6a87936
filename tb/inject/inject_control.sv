// Block RAM injector registry

package inject_control;

    localparam int MAX_RAMS = 64;

    int    rams = 0;
    string path[MAX_RAMS];
    int    banks[MAX_RAMS];
    int    words[MAX_RAMS];

    // 0 idle, 1 every bit position, 2 one double upset, 3 one bit of the sample
    int    command[MAX_RAMS];
    bit    done[MAX_RAMS];
    int    errors[MAX_RAMS];
    int    read_uncorrectable[MAX_RAMS];
    int    scrub_uncorrectable[MAX_RAMS];
    bit    placed[MAX_RAMS];
    int    sample_seed = 1;

    function automatic int enrol(input string name, input int bank_count, input int word_count);
        if (rams >= MAX_RAMS) $fatal(1, "INJECT error: more than %0d RAM instances", MAX_RAMS);
        path[rams]  = name;
        banks[rams] = bank_count;
        words[rams] = word_count;
        done[rams]  = 1'b1;
        rams++;
        return rams - 1;
    endfunction

endpackage
