#!/bin/sh
# Interface assertions on six mutants of the RTL that the port-level runs pass: each must fail its own rule
set -u
work=${CHECKS_DIR:-build/checks}/interface_mutants
rm -rf $work
mkdir -p $work
missed=0

# Copy the RTL for one mutant: start NAME
start() {
    name=$1
    rm -rf $work/$name
    mkdir -p $work/$name
    cp -r rtl $work/$name/rtl
}

# Edit one file of the copy and stop if the edit changed nothing: edit NAME FILE SED_SCRIPT
edit() {
    file=$work/$1/rtl/$2
    cp $file $file.before
    sed -i "$3" $file
    if cmp -s $file.before $file; then
        echo "test: FAIL, the edit of $2 for mutant $1 changed nothing"
        exit 1
    fi
    diff $file.before $file
    rm $file.before
}

# Run the check on the copy and look for the rule's message: expect NAME PATTERN
expect() {
    name=$1
    echo "test: run the interface assertions on mutant $name"
    ${MAKE:-make} --no-print-directory interface-check-sim INTERFACE_CHECK_RTL=$work/$name/rtl \
        INTERFACE_CHECK_WORK=$work/$name > $work/$name/check.log 2>&1
    status=$?
    grep -E '^interface-check: [a-z_]+:|^INTERFACE CHECK' $work/$name/check.log
    grep -m 2 -E "$2" $work/$name/check.log
    if [ $status -ne 0 ] && grep -qE "$2" $work/$name/check.log; then
        echo "test: mutant $name caught by its own rule"
    else
        echo "test: mutant $name missed (exit $status)"
        missed=$((missed + 1))
    fi
}

echo "test: pair-mask macro 1 reads on every cycle"
start pair_store_read
edit pair_store_read salal_pair_store.v 's/^\( *ren_reg <= \)read_start;$/\1read_start | (macro == 1);/'
expect pair_store_read 'interface_check: pair-mask macro 1 read'

echo "test: engine cell 13 sets paired_older at a clear"
start engine_clear
edit engine_clear salal_engine_cell.v 's/^module salal_engine_cell (/module salal_engine_cell #(parameter PAIRED_AT_CLEAR = 0) (/'
edit engine_clear salal_engine_cell.v "53s/^\( *\)end else if (clear) begin$/\1end else if (clear \&\& PAIRED_AT_CLEAR) begin\n\1  {newer_bit, middle_bit, older_bit, paired_older} <= 4'b0001;\n\1end else if (clear) begin/"
edit engine_clear salal_engine.v 's/^\( *\)salal_engine_cell u_cell (/\1salal_engine_cell #(.PAIRED_AT_CLEAR(det == 13)) u_cell (/'
expect engine_clear 'interface_check: [^ ]*cells\[13\]\.u_cell[^ ]*: paired_older is 1'

echo "test: detector bit 1 flipped in the older member's result for slots 0 to 3"
start older_result
edit older_result salal_sequencer.v "s/{KIND_NONE, 7'd0, 4'd0, 1'b0, det_in(target, slot_det_flat),/{KIND_NONE, 7'd0, 4'd0, 1'b0, det_in(target, slot_det_flat) ^ {5'd0, target < 3'd4, 1'b0},/"
expect older_result 'interface_check: residual queue word at entry [0-9]+ .* carries detector'

echo "test: cost row 15 enabled with update inverted"
start row_enable
edit row_enable salal_cost_row.v '97s/^\( *assign row_enable = \)update &/\1(SUBSET == 15 ? ~update : update) \&/'
expect row_enable 'interface_check: cost row 15 enable'

echo "test: held-round limit of the back half stuck true"
start round_space
edit round_space salal_back.v "172s/^\( *round_space <= \)rounds_held < 7'd62;$/\11'b1;/"
expect round_space 'interface_check: round_space is 1'

echo "test: register reply loaded at the start of a table access"
start reply_hold
edit reply_hold salal_regs.v "/wire reply_load =/s/(access \& ~table_go)/(access \& 1'b1)/"
expect reply_hold 'interface_check: register reply data changed .*table access started'

if [ $missed -eq 0 ]; then
    echo "test: PASS, every mutant fails its own interface rule"
    exit 0
fi
echo "test: FAIL, $missed of 6 mutants missed"
exit 1
