#!/usr/bin/env bash
# Four-state simulation of one top from a file list
set -u
top=$1
file_list=$2
exec poppy sim -f "$file_list" --top "$top" --seed 1
