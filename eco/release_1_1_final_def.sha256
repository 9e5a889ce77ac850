060c75cef87fc83709e8823c7f7c89a9ae691a9e19df4e85ef4ba96733a5b732  build/route/final.def
