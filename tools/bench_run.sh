#!/bin/bash
# One bench run in poppy: FILELIST TOP SEED ARGS...
files=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$files" --timescale 1ns/1ps --top "$top" --seed "$seed" "$@"
