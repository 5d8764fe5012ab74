# Routed database to DEF, for the route repeat comparison
read_db $::env(ROUTE_ODB)
write_def $::env(ROUTE_DEF)
