#!/usr/bin/env bash
# Runs every mutant proof and its bad inputs. A proof counts as passed only
# when the prover reports PASS, and a bad input only when it reports FAIL
# with a counterexample; a time-out, an error or an undecided result fails.
set -uo pipefail
cd "$(dirname "$0")"

out=../../build/proofs
limit=${PROOF_TIMEOUT:-1800}
mkdir -p "$out"

# Mutated copies, made from rtl/ on every run
mutants=$out/mutants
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
./mutate.sh ../../tests/cases/sweep_lookup_bad.sed ../../rtl/txs_top_sample.sv "$mutants/sweep_lookup_bad/txs_top_sample.sv" || exit 1

passed=0
failed=0
summary=$out/summary.txt
: > "$summary"

run() {
  local job=$1 task=$2 expect=$3
  local dir=$out/${job}_$task
  local start=$SECONDS
  timeout "$limit" sby -f -d "$dir" "$job.sby" "$task" > "$dir.log" 2>&1
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir.log" | tail -n 1)
  status=${status:-TIMEOUT}
  local line
  line=$(printf '%-14s %-10s %-8s expected %-4s %4d s' "$job" "$task" "$status" "$expect" $((SECONDS - start)))
  if [ "$status" = "$expect" ]; then
    passed=$((passed + 1))
    echo "ok    $line" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "MISS  $line" | tee -a "$summary"
  fi
}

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

echo "proofs: $passed passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
