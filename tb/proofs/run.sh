#!/usr/bin/env bash
# Runs every mutant proof and its bad inputs. A proof counts as passed only
# when the prover reports PASS, and a bad input only when it reports FAIL
# with a counterexample; a time-out, an error or an undecided result fails.
set -uo pipefail
cd "$(dirname "$0")"

# The proof scripts read the mutated copies and the register list from
# build/proofs beside the sources; logs and the summary may go elsewhere
made=../../build/proofs
out=${PROOF_OUT:-$made}
limit=${PROOF_TIMEOUT:-1800}
mkdir -p "$made" "$out"

# Mutated copies, made from rtl/ on every run
mutants=$made/mutants
./mutate.sh mutant28.sed ../../rtl/txs_bank_decoder.sv "$mutants/mutant28/txs_bank_decoder_mutant.sv" &&
./mutate.sh ../../tests/cases/mutant28_bad.sed ../../rtl/txs_bank_decoder.sv "$mutants/mutant28_bad/txs_bank_decoder_mutant.sv" &&
./mutate.sh mutant92.sed ../../rtl/txs_bank_plane.sv "$mutants/mutant92/txs_bank_plane_mutant.sv" &&
./mutate.sh ../../tests/cases/mutant92_bad.sed ../../rtl/txs_bank_plane.sv "$mutants/mutant92_bad/txs_bank_plane_mutant.sv" &&
./mutate.sh mutant93.sed ../../rtl/txs_bank_decoder.sv "$mutants/mutant93/txs_bank_decoder_mutant.sv" &&
./mutate.sh ../../tests/cases/mutant93_bad.sed ../../rtl/txs_bank_decoder.sv "$mutants/mutant93_bad/txs_bank_decoder_mutant.sv" &&
./mutate.sh mutant107.sed ../../rtl/txs_bank_decoder.sv "$mutants/mutant107/txs_bank_decoder_mutant.sv" &&
./mutate.sh ../../tests/cases/mutant107_bad.sed ../../rtl/txs_bank_decoder.sv "$mutants/mutant107_bad/txs_bank_decoder_mutant.sv" &&
./mutate.sh mutant105.sed ../../rtl/txs_filter_result.sv "$mutants/mutant105/txs_filter_result_mutant.sv" &&
./mutate.sh ../../tests/cases/mutant105_bad.sed ../../rtl/txs_filter_result.sv "$mutants/mutant105_bad/txs_filter_result_mutant.sv" &&
./mutate.sh mutant91.sed ../../rtl/txs_bank.sv "$mutants/mutant91/txs_bank_mutant.sv" &&
./mutate.sh ../../tests/cases/mutant91_bad.sed ../../rtl/txs_bank.sv "$mutants/mutant91_bad/txs_bank_mutant.sv" &&
./mutate.sh ../../tests/cases/fill_order_bad.sed ../../rtl/txs_top_fill.sv "$mutants/fill_order_bad/txs_top_fill.sv" &&
./mutate.sh ../../tests/cases/sweep_lookup_bad.sed ../../rtl/txs_top_sample.sv "$mutants/sweep_lookup_bad/txs_top_sample.sv" &&
./mutate.sh mutant99.sed ../../rtl/txs_bank.sv "$mutants/mutant99/txs_bank_mutant.sv" &&
./mutate.sh top_mutant.sed ../../rtl/txs_top.sv "$mutants/mutant99/txs_top_mutant.sv" &&
./mutate.sh ../../tests/cases/mutant99_bad.sed ../../rtl/txs_bank.sv "$mutants/mutant99_bad/txs_bank_mutant.sv" &&
./mutate.sh top_mutant.sed ../../rtl/txs_top.sv "$mutants/mutant99_bad/txs_top_mutant.sv" || exit 1

# Faults of the registered write, from the write miter's bad inputs
for fault in no_forward any_held_edge sweep_kept pending_from_read read_held read_unheld survivor26 pending_kept; do
  ./mutate.sh ../../tests/cases/write_$fault.sed ../../rtl/txs_bank_write.sv "$mutants/write_$fault/txs_bank_write.sv" || exit 1
done

# The same faults beside the original bank, for the proofs that the faulty
# bank changes no port, and the bad inputs of those proofs
for fault in read_held survivor26 sweep_kept no_forward pending_from_read; do
  dir=$mutants/equivalent_$fault
  ./mutate.sh ../../tests/cases/write_$fault.sed ../../rtl/txs_bank_write.sv "$dir/faulty/txs_bank_write.sv" &&
  ./mutate.sh write_fault.sed "$dir/faulty/txs_bank_write.sv" "$dir/txs_bank_write_fault.sv" &&
  ./mutate.sh bank_fault.sed ../../rtl/txs_bank.sv "$dir/txs_bank_fault.sv" || exit 1
done

# Registers and register arrays of the top, as the reset miter sees them:
# ring node and SRAM read ports cut, the commands into the SRAMs kept
kept=
for sram in luma_tag chroma_tag luma_data chroma_data; do
  for port in ce we addr wdata; do
    kept+=" w:u_bank?.u_$sram.$port"
  done
done
top_files=$(sed -n 's/^\(\.\.\/\.\.\/rtl\/.*\.sv\)$/\1/p; s/^\(\.\.\/models\/.*\.sv\)$/\1/p' reset_miter.sby | tr '\n' ' ')
yosys -q -l "$made/reset_registers.log" -p "read_slang --top txs_top $top_files; hierarchy -top txs_top;
  cutpoint -noscopeinfo w:commit_request w:commit_select w:commit_invalidate w:snapshot0 w:snapshot1 w:ring_out_data w:ring_out_frame;
  cutpoint -noscopeinfo w:u_bank?.u_luma_tag.rdata w:u_bank?.u_chroma_tag.rdata w:u_bank?.u_luma_data.rdata w:u_bank?.u_chroma_data.rdata;
  setattr -set keep 1 $kept; proc; flatten; opt_clean; opt_mem; memory -nomap -nordff; opt_clean; formalff -declockgate; opt_clean;
  select -assert-none w:*.u_macro.rd_out;
  tee -q -o $made/reset_arrays.txt select -list t:\$mem_v2;
  tee -q -o $made/reset_registers.txt select -list t:\$*dff* %x:+[Q] t:\$*dff* %d" &&
python3 -B state_pairs.py "$made/reset_registers.txt" "$made/reset_arrays.txt" "$made/reset_state.svh" || exit 1

# Up to PROOF_JOBS runs side by side; each leaves its verdict line in a file
# of its own, and the summary lists them in the order below
jobs=${PROOF_JOBS:-4}
summary=$out/summary.txt
verdicts=$out/verdicts
rm -rf "$verdicts"
mkdir -p "$verdicts"
order=()
started=$SECONDS

prove() {
  local job=$1 task=$2 expect=$3
  local dir=$out/${job}_$task
  local start=$SECONDS
  timeout "$limit" sby -f -d "$dir" "$job.sby" "$task" > "$dir.log" 2>&1
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir.log" | tail -n 1)
  status=${status:-TIMEOUT}
  local line
  line=$(printf '%-16s %-23s %-8s expected %-4s %4d s' "$job" "$task" "$status" "$expect" $((SECONDS - start)))
  if [ "$status" = "$expect" ]; then
    echo "ok    $line" > "$verdicts/${job}_$task"
  else
    echo "MISS  $line" > "$verdicts/${job}_$task"
  fi
  cat "$verdicts/${job}_$task"
}

# PROOF_ONLY, a regular expression on "job task", picks some of the runs
only=${PROOF_ONLY:-.}

run() {
  [[ "$1 $2" =~ $only ]] || return 0
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  order+=("$1_$2")
  prove "$@" &
}

# Bank survivor 99: alloc_count reset to 2, one held edge after each
# reset. These take longest, so they start first.
run reset_miter window PASS
run reset_miter edge PASS
run reset_miter bad FAIL
run reset_miter edge_bad FAIL

# Facts at the top ports under the interface's rules
run top_env sweep PASS
run top_env sweep_bad FAIL
run top_env order PASS
run top_env order_bad FAIL

# Mutant 28: the decoder's first-plane record
run decoder_miter mutant PASS
run decoder_miter unordered FAIL
run decoder_miter bad FAIL

# Mutant 92: reset of the not-recently-used bits
run plane_miter mutant PASS
run plane_miter unswept FAIL
run plane_miter bad FAIL

# Bank survivors 93 and 107: the first-plane record, one beat a plane
run decoder_miter mutant93 PASS
run decoder_miter bad93 FAIL
run decoder_miter mutant107 PASS
run decoder_miter bad107 FAIL

# Filter survivor 105: clock gate enable of the last result entry
run result_miter mutant PASS
run result_miter unheld FAIL
run result_miter bad FAIL

# Bank survivor 91: chroma sweep writes during counts 32 to 127
run sweep_miter mutant PASS
run sweep_miter bad FAIL

# Rules of the registered write at eight lanes, every case of them
# reachable, and each fault of the write miter's bad inputs rejected
run write_rules rules PASS
run write_rules reach PASS
for fault in no_forward any_held_edge sweep_kept pending_from_read read_held read_unheld survivor26 pending_kept; do
  run write_rules $fault FAIL
done

# Write faults that change no port: each faulty bank at eight lanes equal to
# the original at its ports, with the words at every address and the two
# facts that the port proofs take as given, each with a bad input, and the
# fault's own effect reached under the same rules. With the late change the
# planes hold the stale-way registers as well, which the proofs then compare.
late=
grep -q data_stale ../../rtl/txs_bank_plane.sv && late=_late
run write_equivalent stored PASS
run write_equivalent unswept FAIL
run write_equivalent bypass_store PASS
run write_equivalent bypass_store_bad FAIL
for fault in read_held survivor26 sweep_kept; do
  run write_equivalent ${fault}_words$late PASS
  run write_equivalent $fault$late PASS
  run write_equivalent ${fault}_reach PASS
done
run write_equivalent pending_from_read_words FAIL
run write_equivalent no_forward FAIL

wait

: > "$summary"
passed=0
failed=0
for name in "${order[@]}"; do
  if [ -s "$verdicts/$name" ] && grep -q '^ok ' "$verdicts/$name"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  cat "$verdicts/$name" >> "$summary" 2>/dev/null || echo "MISS  $name left no verdict" >> "$summary"
done
echo "proofs: $passed passed, $failed failed, $((SECONDS - started)) s with $jobs side by side" | tee -a "$summary"
[ "$failed" -eq 0 ]
