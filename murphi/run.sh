#!/bin/sh
# usage: murphi/run.sh [variants] [name ...]
# Without an argument the models are checked and must find no error.
# With "variants" each model is rebuilt with one design rule switched back to
# its first form, and each of those runs must find its counterexample.
# Names pick out single checks or variants.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD_DIR:-$here/../build/murphi}
threads=${MODEL_THREADS:-4}
mkdir -p "$out" || exit 1

if ! command -v rumur > /dev/null; then
  echo "FAIL: rumur not installed (Debian package rumur)"
  exit 1
fi

# name model-file settings expected-result. settings are NAME=value pairs,
# comma-separated, and a bare NAME means NAME=false. a miss is the design as
# built failing a property, and it fails the run until the design changes
returned=LAST_WORDS_STAY,EMPTYING_WORDS_STAY=true,LATE_REMOVALS_STAY=true,CLOSING_WORDS_STAY=true
late=LAST_WORDS_STAY,EMPTYING_WORDS_STAY=true,CLOSING_WORDS_STAY=true
closing=LAST_WORDS_STAY,EMPTYING_WORDS_STAY=true,LATE_REMOVALS_STAY=true
# a list that returned words start needs the last words of its queues out. a
# post that starts the list while they are out is left to last_words_out and
# fresh_list_posts
fresh=LAST_WORDS_STAY,LATE_REMOVALS_STAY=true,POST_STARTS_LIST
# the queues held aside matter only with a queue rotated past after a removal,
# and a walk beside the drain only with two queues parked and one still active
three=BANKS=1,QUEUES=3,LAST_BANK_QUEUES=3,POSTS=3
# the walk beside the drain noted a wrong tail only with a post after the drain's end. at full size four
# queues run past five minutes, so each queue takes one post at most and only one of three words
four=BANKS=1,QUEUES=4,LAST_BANK_QUEUES=4,POSTS=4,LONG_POSTS=1,POST_ONCE=true
# a queue refilled by a post after its removing word needs a fourth post
refilled=$late,LATE_REMOVALS_STAY=true,$three,POSTS=4
# two refilled queues need both removing words out, so late removals may be
# out, and a post for each refill, with one post of three words and no removal
# out behind words of two other queues
refilled_pair=$late,$three,POSTS=5,LONG_POSTS=1,TWO_AHEAD_STAY=true
# three refilled queues in one bank of three, with one-word posts
refilled_run=$late,$three,POSTS=6,LONG_POSTS=0
# the rules that the marked order replaced, in their last form
kept=MARKED_ORDER
checks="prq_messages prq_messages.m - pass
messages_three prq_messages.m $three pass
prq_bank_pipeline prq_bank_pipeline.m - pass
prq_pause prq_pause.m - pass
returned_words prq_pause.m $returned pass
returned_words_three prq_pause.m $returned,$three pass
pause_three prq_pause.m $three pass
last_words_out prq_pause.m LAST_WORDS_STAY pass
late_removal_back prq_pause.m $late pass
closing_words_back prq_pause.m $closing pass
kept_tail_beside prq_pause.m $four pass
fresh_list_back prq_pause.m $fresh pass
fresh_list_posts prq_pause.m $fresh,POST_STARTS_LIST=true pass
late_removal_pair prq_pause.m $late,$three,TWO_AHEAD_STAY=true pass
late_removal_three prq_pause.m $late,$three pass
refilled_three prq_pause.m $refilled pass
refilled_two prq_pause.m $refilled_pair pass
refilled_run prq_pause.m $refilled_run pass"
if [ "${1:-}" = variants ]; then
  checks="round_catch_up prq_messages.m ROUND_CATCH_UP fail
owed_last prq_messages.m OWED_LAST fail
engine_link_update prq_bank_pipeline.m JOIN_LINK_IN_ENGINE,ENGINE_LINK_UPDATE fail
engine_waits_for_walk prq_bank_pipeline.m ENGINE_WAITS_FOR_WALK fail
link_with_state prq_bank_pipeline.m LINK_WITH_STATE fail
beside_removal prq_bank_pipeline.m BESIDE_DROPPED_AT_REMOVAL fail
beside_moved_head prq_bank_pipeline.m BESIDE_DROPPED_AT_MOVED_HEAD fail
drain_end prq_messages.m $three,DRAIN_STOPS_AT_END fail
kept_queue prq_pause.m $kept,KEPT_QUEUE fail
round_step prq_pause.m ROUND_STEP fail
returned_deficit prq_pause.m $returned,RETURNED_DEFICIT fail
held_aside prq_pause.m $kept,$returned,$three,HELD_ASIDE fail
round_end_back prq_pause.m $returned,ROUND_END_BACK fail
older_aside prq_pause.m $kept,$late,OLDER_ASIDE fail
kept_tail_first prq_pause.m $kept,$four,KEPT_TAIL_FIRST fail
fresh_round prq_pause.m $fresh,FRESH_ROUND fail
aside_follows prq_pause.m $kept,$late,$three,TWO_AHEAD_STAY=true,ASIDE_FOLLOWS fail
refunds_last prq_pause.m REFUNDS_LAST fail
round_note prq_pause.m $fresh,POST_STARTS_LIST=true,ROUND_NOTE fail
note_exact prq_pause.m $returned,NOTE_EXACT fail
refilled_kept prq_pause.m $kept,$refilled,REFILLED_ASIDE,MOVED_ASIDE fail
refilled_at_tail prq_pause.m $kept,$refilled,MOVED_ASIDE fail
marked_order prq_pause.m $kept,$refilled_pair fail"
  shift
fi

if [ $# -gt 0 ]; then
  checks=$(echo "$checks" | while read -r line; do
    for name in "$@"; do
      if [ "${line%% *}" = "$name" ]; then echo "$line"; fi
    done
  done)
fi

# generate and compile in parallel
echo "$checks" | {
while read -r name model setting expect; do
  rm -f "$out/$name"
  script=
  if [ "$setting" != - ]; then
    for pair in $(echo "$setting" | tr , ' '); do
      case $pair in
        *=*) ;;
        *) pair=$pair=false ;;
      esac
      script="$script s/^  ${pair%%=*}: .*;/  ${pair%%=*}: ${pair#*=};/;"
    done
  fi
  sed "$script" "$here/$model" > "$out/$name.m"
  rumur --threads $threads --deadlock-detection stuck --output "$out/$name.c" "$out/$name.m" &&
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1 &
done
wait
}

passed=0
failed=0
misses=0
echo "$checks" | cut -d' ' -f1,4 > "$out/expected"
while read -r name expect; do
  if [ ! -x "$out/$name" ]; then
    echo "FAIL: $name did not build (see $out/$name.cc.log)"
    failed=$((failed + 1))
    continue
  fi
  start=$(date +%s)
  "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)
  found=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    result=pass
  elif grep -q 'error(s) found' "$out/$name.log"; then
    result=fail
  else
    result=broken
  fi
  if [ $expect = miss ] && [ $result = fail ]; then
    echo "$name: design miss, $result in ${seconds} s, $states${found:+, $found}"
    misses=$((misses + 1))
    continue
  fi
  echo "$name: $result in ${seconds} s, $states${found:+, $found}"
  if [ $result = $expect ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done < "$out/expected"

echo "$passed passed, $failed failed, $misses open design misses"
[ $failed -eq 0 ] && [ $misses -eq 0 ]
