#!/bin/sh
# Stand-in for one sign-off run: logs its start and end, and txs_bank_eco fails
name=$1
log=$2
echo "start $name" >> "$log"
case $name in
  txs_filter|txs_top_eco) sleep 2 ;;
  *) sleep 1 ;;
esac
echo "end $name" >> "$log"
[ "$name" != txs_bank_eco ]
