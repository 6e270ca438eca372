# Bad input for the synchronizer count: the request synchronizer's first flop under another name
s/u_request_sync\.first_stage/u_request_sync.stage_one/g
