#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# tags_selftest.sh : tag packet checks seen to fail on bad input
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

OUT=${TB_BUILD:-build/tb}/tags_selftest
BINARY=${TB_BUILD:-build/tb}/obj_replay/tb_top
CASE=${TB_CASES:-build/cases}/smoke
rm -rf "$OUT"
mkdir -p "$OUT"

# The replay stand-in sends the lines of its packets.hex, so tag packets
# added there reach the receiver as the design would send them, while the
# testbench reads its expectations from the case folder.
if ! bash tests/tb/run.sh --replay smoke > "$OUT/build.out" 2>&1; then
  cat "$OUT/build.out"
  echo "replay of the unchanged case fails"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! PYTHONPATH=model python3 -m altmodel.cases tests/cases/science_tags.case "$OUT/science_tags" > /dev/null; then
  echo "expansion of science_tags fails"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! PYTHONPATH=model python3 -m altmodel.cases tests/cases/tags_corrupt.case "$OUT/tags_corrupt" > /dev/null; then
  echo "expansion of tags_corrupt fails"
  echo "0 passed, 1 failed"
  exit 1
fi

# Two tag packets of beam 0 and one of beam 4
grep '^A520' "$OUT/science_tags/tags.hex" | head -2 > "$OUT/tags_sent.hex"
grep '^A524' "$OUT/science_tags/tags.hex" | head -1 >> "$OUT/tags_sent.hex"
if [ "$(wc -l < "$OUT/tags_sent.hex")" -ne 3 ]; then
  echo "science_tags gives fewer than two tag packets of beam 0 and one of beam 4"
  echo "0 passed, 1 failed"
  exit 1
fi

# ============================================================================
# Variants
# ============================================================================
passed=0
failed=0

# one word of one line with its last hex digit moved on by one
NEXT_DIGIT='NR == line { d = "0123456789ABCDEF"; c = substr($field, 8, 1)
  $field = substr($field, 1, 7) substr(d, index(d, c) % 16 + 1, 1) } { print }'

# case folder with tags.hex, and replay folder sending the given tag lines
variant() {
  local name=$1 expected=$2 sent=$3
  rm -rf "${OUT:?}/$name"
  mkdir -p "$OUT/$name"
  cp -r "$CASE" "$OUT/$name/case"
  cp -r "$CASE" "$OUT/$name/replay"
  cp "$expected" "$OUT/$name/case/tags.hex"
  cat "$CASE/packets.hex" "$sent" > "$OUT/$name/replay/packets.hex"
}

run_variant() {
  local name=$1
  shift
  timeout 1800 "$BINARY" +case="$OUT/$name/case" +replay="$OUT/$name/replay" +ehxplll_lock_us=20 "$@" \
    > "$OUT/$name.log" 2>&1
  echo $?
}

expect_pass() {
  local name=$1 count=${2:-3} status result
  status=$(run_variant "$name")
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/$name.log" | tail -1)
  if [ "$status" -eq 0 ] && [[ "$result" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]] \
     && grep -q "INFO dhb: $count tag packets received, $count of $count listed matched" "$OUT/$name.log"; then
    printf 'PASS  %-20s passes: %s\n' "$name" "$result"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-20s does not pass (%s)\n' "$name" "${result:-no summary}"
    failed=$((failed + 1))
  fi
}

# A time-out or a crash is not a catch, and the failure must be the one planted
expect_failure() {
  local name=$1 message=$2 status result
  status=$(run_variant "$name")
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT/$name.log" | tail -1)
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [[ "$result" =~ \ [1-9][0-9]*\ failed$ ]] \
     && grep -q "^FAIL dhb: .*$message" "$OUT/$name.log"; then
    printf 'PASS  %-20s caught: %s\n' "$name" "$(grep -m1 "^FAIL dhb: .*$message" "$OUT/$name.log")"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-20s not caught (%s)\n' "$name" "${result:-no summary}"
    failed=$((failed + 1))
  fi
}

variant good "$OUT/tags_sent.hex" "$OUT/tags_sent.hex"
expect_pass good

awk -v line=2 -v field=6 -f - "$OUT/tags_sent.hex" > "$OUT/wrong_word.hex" <<<"$NEXT_DIGIT"
variant wrong_word "$OUT/tags_sent.hex" "$OUT/wrong_word.hex"
expect_failure wrong_word "tag packet .* word 5 is"

awk 'NR != 2' "$OUT/tags_sent.hex" > "$OUT/fewer.hex"
variant unlisted "$OUT/fewer.hex" "$OUT/tags_sent.hex"
expect_failure unlisted "not listed by the model"

variant never_sent "$OUT/tags_sent.hex" "$OUT/fewer.hex"
expect_failure never_sent "beam 0 tag packet .* never received"

awk 'NR == 2 { print } NR == 1 { first = $0 } NR == 3 { print first; print }' "$OUT/tags_sent.hex" \
  > "$OUT/swapped.hex"
variant out_of_order "$OUT/tags_sent.hex" "$OUT/swapped.hex"
expect_failure out_of_order "missing or out of order"

sed '1s/^A520/A510/' "$OUT/tags_sent.hex" > "$OUT/unparsed.hex"
variant unparsed "$OUT/unparsed.hex" "$OUT/tags_sent.hex"
expect_failure unparsed "tags.hex line 1 unparsed"

variant missing_file "$OUT/tags_sent.hex" "$OUT/tags_sent.hex"
rm "$OUT/missing_file/case/tags.hex"
expect_failure missing_file "cannot open .*tags.hex"

# A marked packet of beam 3, sent as listed and with its mark cleared, as
# the design would send it with the mark never set
{ echo "MARKED 3"; grep -m1 '^A523[0-9A-F]* -------- 8' "$OUT/tags_corrupt/tags.hex"; } > "$OUT/marked.hex"
if [ "$(wc -l < "$OUT/marked.hex")" -ne 2 ]; then
  echo "tags_corrupt lists no packet of beam 3 with the link fault mark"
  echo "0 passed, 1 failed"
  exit 1
fi
grep -v '^MARKED' "$OUT/marked.hex" > "$OUT/marked_sent.hex"
sed 's/^\(A523[0-9A-F]* -------- \)8/\10/' "$OUT/marked_sent.hex" > "$OUT/unmarked_sent.hex"
{ echo "MARKED 3"; sed 's/^/~ /' "$OUT/marked_sent.hex"; } > "$OUT/marked_lossy.hex"

variant mark_good "$OUT/marked.hex" "$OUT/marked_sent.hex"
expect_pass mark_good 1

variant mark_never_set "$OUT/marked.hex" "$OUT/unmarked_sent.hex"
expect_failure mark_never_set "beam 3 sent no tag packet with the link fault mark"

variant mark_never_set_lossy "$OUT/marked_lossy.hex" "$OUT/unmarked_sent.hex"
expect_failure mark_never_set_lossy "beam 3 tag packet .* link fault mark 0, model 1"

# Model faults that the expansion tests must catch
model_fault() {
  local name=$1 old=$2 new=$3 file=$4
  rm -rf "${OUT:?}/model_$name"
  mkdir -p "$OUT/model_$name"
  cp -r model/altmodel "$OUT/model_$name/"
  if ! python3 - "$OUT/model_$name/altmodel/$file" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PY
  then
    printf 'FAIL  %-20s line to change not found once in %s\n' "model_$name" "$file"
    failed=$((failed + 1))
    return
  fi
  if ALTMODEL_PATH=$OUT/model_$name python3 -m pytest -q -p no:cacheprovider \
       tests/model/test_tag_expansion.py > "$OUT/model_$name.log" 2>&1; then
    printf 'FAIL  %-20s not caught by test_tag_expansion.py\n' "model_$name"
    failed=$((failed + 1))
  else
    printf 'PASS  %-20s caught: %s\n' "model_$name" "$(grep -m1 -E '^FAILED' "$OUT/model_$name.log")"
    passed=$((passed + 1))
  fi
}

model_fault enable_all "ENABLE_RESET     = 0x00" "ENABLE_RESET     = 0xFF" science.py
model_fault high_edge "return self.low <= time < self.high" "return self.low <= time <= self.high" science.py
model_fault no_last_close 'events + [("fault",), ("close",)] if' 'events if' science.py
model_fault no_mark '(LINK_FAULT if self.link_fault else 0)' '0' science.py

# The expansion of tags_corrupt must refuse a model that never marks
if [ -d "$OUT/model_no_mark/altmodel" ]; then
  if PYTHONPATH=$OUT/model_no_mark python3 -m altmodel.cases tests/cases/tags_corrupt.case \
       "$OUT/tags_corrupt_no_mark" > "$OUT/tags_corrupt_no_mark.log" 2>&1; then
    printf 'FAIL  %-20s tags_corrupt expands without a marked packet\n' "band_marks"
    failed=$((failed + 1))
  elif grep -q "band_marks: beam 3 lists no packet with the link fault mark" "$OUT/tags_corrupt_no_mark.log"; then
    printf 'PASS  %-20s caught: %s\n' "band_marks" "$(tail -1 "$OUT/tags_corrupt_no_mark.log")"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-20s expansion failed for another reason\n' "band_marks"
    failed=$((failed + 1))
  fi
fi

# The science case against the design with one expected word wrong
if [ "${1:-}" = "--real" ]; then
  rm -rf "$OUT/real_wrong_word"
  mkdir -p "$OUT/real_wrong_word"
  cp -r "$OUT/science_tags" "$OUT/real_wrong_word/case"
  awk -v line=3 -v field=8 -f - "$OUT/science_tags/tags.hex" > "$OUT/real_wrong_word/case/tags.hex" \
    <<<"$NEXT_DIGIT"
  BINARY=${TB_BUILD:-build/tb}/obj_real/tb_top
  expect_failure real_wrong_word "tag packet .* word 7 is" +verilator+rand+reset+2
fi

echo "counts are planted faults and the good variant"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
