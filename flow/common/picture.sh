#!/bin/sh
# usage: picture.sh DATABASE STEM [BLOCK_DATABASE], which writes STEM.png
# The block's database, if given, draws the inside of each of its instances.
set -e
export PICTURE_DB=$1 PICTURE_STEM=$2
log=$PICTURE_STEM.picture.log
: > "$log"
if [ -n "$3" ]; then
  PICTURE_DB=$3 PICTURE_SHAPES=$PICTURE_STEM.block.shapes \
    openroad -exit -no_init flow/common/picture.tcl >> "$log" 2>&1
  export PICTURE_BLOCK_SHAPES=$PICTURE_STEM.block.shapes
fi
PICTURE_SHAPES=$PICTURE_STEM.shapes openroad -exit -no_init flow/common/picture.tcl >> "$log" 2>&1
klayout -zz -r flow/common/picture.py >> "$log" 2>&1
rm -f "$PICTURE_STEM.shapes" "$PICTURE_STEM.block.shapes"
