script=${@: -1}
name=$(basename "$script" .tcl)
case $name.tcl in
  synth.tcl) outputs=1_synth.v ;;
  floorplan.tcl) outputs=2_3_pins.odb ;;
  pdn.tcl) outputs=2_4_pdn.odb ;;
  global_place.tcl) outputs=3_1_global.odb ;;
  detail_place.tcl) outputs=3_2_place.odb ;;
  cts.tcl) outputs=4_cts.odb ;;
  global_route.tcl) outputs=5_0_grt.odb ;;
  global_route_repair.tcl) outputs=5_1_grt.odb ;;
  detail_route.tcl) outputs=5_2_route.odb ;;
  extract.tcl) outputs="$EXTRACT_IN.slow.spef $EXTRACT_IN.fast.spef" name=extract:$EXTRACT_IN ;;
  eco.tcl) outputs=$ECO_OUT.odb name=$ECO_OUT ;;
  final.tcl) outputs=6_final.odb ;;
  *) echo "no stage for $script"; exit 1 ;;
esac

echo "$name" >> "$BUILD/stages.log"
for output in $outputs; do
  echo "$script $*" > "$BUILD/$output"
done
